# rebuffer chains
# repair_timing can string long runs of single-fanout rebuffer* buffers, all within a few microns, onto a path
# and leave them there when the repair fails. In T5 its setup repair after the tree left a chain of 32 sg13g2_buf_1
# (3.5 ns) on the path into u_xbar_req.vec_st_done, the routed top's worst endpoint. remove_rebuffer_chains removes
# every chain of at least min_length such buffers, where each drives only the next. remove_buffers strips every
# buffer when given no names, so it is called only with a non-empty list.
proc rebuffer_cell {inst} {
  expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc only_rebuffer_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {[rebuffer_cell $inst]} { return $inst }
  return ""
}

proc rebuffer_chains {min_length} {
  set names {}
  set chains 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![rebuffer_cell $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    # not the head of a chain
    if {$driver ne "" && [rebuffer_cell $driver] && [only_rebuffer_load $input] ne ""} continue
    set chain [list [$inst getName]]
    set cell $inst
    while {[set next [only_rebuffer_load [[$cell findITerm X] getNet]]] ne ""} {
      lappend chain [$next getName]
      set cell $next
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      lappend names {*}$chain
    }
  }
  puts "rebuffer chains of $min_length or more: $chains, [llength $names] buffers"
  return $names
}

proc count_rebuffer_chains {min_length} {
  llength [rebuffer_chains $min_length]
}

proc remove_rebuffer_chains {min_length} {
  set names [rebuffer_chains $min_length]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
