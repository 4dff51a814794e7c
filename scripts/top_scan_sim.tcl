read_db $::env(DATABASE)
set block [ord::get_db_block]

# partition chain lengths
set part_length {}
set file [open $::env(PART_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line index length
  dict set part_length $index $length
}
close $file
if {[dict size $part_length] == 0} {
  error "no partition chains in $::env(PART_CHAINS)"
}

# chain tracing
# From scan_in[c] a chain passes buffers to a scan flop's SCD, a lockup
# latch's D or a partition's scan_in[k], and goes on from the flop's or
# latch's Q or from the partition's scan_out[k], until it reaches
# scan_out[c]. A fork, a dead end or an element met twice stops the trace.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
      lappend loads [list latch $inst]
    } elseif {$master eq "vlsu_part" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend loads [list part $inst $index]
    } elseif {[is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

proc reaches {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [reaches [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set parts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {$master eq "vlsu_part"} {
    lappend parts [$inst getName]
  }
}
if {[llength $parts] != 4} {
  error "the database holds [llength $parts] partitions, expected 4"
}

set chains [open $::env(CHAINS) w]
set flop_list [open $::env(FLOPS) w]
set seen {}
set chained 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach port $ports {
  if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "$port is not connected"
  }
  set length 0
  set top_flops 0
  set latches 0
  set segments {}
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $index forks after $length shift stages"
    }
    lassign [lindex $loads 0] kind inst part_chain
    set name [$inst getName]
    if {$kind eq "part"} {
      set name "$name scan_in\[$part_chain\]"
    }
    if {[dict exists $seen $name]} {
      error "chain $index meets $name a second time"
    }
    dict set seen $name $index
    switch $kind {
      flop {
        incr length
        incr top_flops
        set last [$inst getName]
        puts $flop_list "$index $last"
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      part {
        if {![dict exists $part_length $part_chain]} {
          error "chain $index enters [$inst getName] at scan_in\[$part_chain\], which the partition does not have"
        }
        incr length [dict get $part_length $part_chain]
        lappend segments "[$inst getName]\[$part_chain\]"
        set last ""
        set net [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chain $index ends at an unconnected output of $name"
    }
  }
  if {![reaches $net "scan_out\[$index\]"]} {
    error "chain $index ends after $length shift stages without reaching scan_out\[$index\]"
  }
  if {[regexp {u_stage1$} $last]} {
    error "chain $index ends on the first stage of a synchronizer ($last)"
  }
  puts "chain $index: $length shift stages, $top_flops top flops, partition chains [join $segments {, }], $latches lockup latches"
  puts $chains "$index $length"
  incr chained $top_flops
}
close $chains
close $flop_list

# every top scan flop and every partition chain is used once
if {$chained != $scan_flops} {
  error "the chains hold $chained of $scan_flops top scan flops"
}
foreach part $parts {
  foreach index [dict keys $part_length] {
    if {![dict exists $seen "$part scan_in\[$index\]"]} {
      error "no chain passes $part scan_in\[$index\]"
    }
  }
}
puts "chains hold all $scan_flops top scan flops and all [expr {4 * [dict size $part_length]}] partition chains"
