source $::env(TOP_FLOW)/checks.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_lib.lib
set part_lib [glob $::env(PART_VIEWS)/*$corner*.lib]
read_liberty $part_lib

read_db $::env(DATABASE)
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_checked_sdc $::env(TOP_FLOW)/func.sdc
if {![info exists ::env(SPEF)]} {
  source $::env(TOP_FLOW)/rc.tcl
  corner_rc $corner
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

set internal [view_clock_latency $part_lib]

# The earlier of the rise and the fall at a clock pin is its active edge's, since the TAP's falling-edge flops
# see tck through an inverter.
proc active_edge_arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {$rise eq "" || $fall eq ""} { error "[get_full_name $pin] has no clock arrival" }
  return [expr {min($rise, $fall)}]
}

proc summary {label arrivals} {
  set lates [lsort -real [lmap pin $arrivals { lindex $pin 2 }]]
  set earlies [lmap pin $arrivals { lindex $pin 1 }]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  puts [format "%-16s %-5s pins %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns  early min %.3f ns" \
    $label $::corner [llength $arrivals] [lindex $lates 0] $mean [lindex $lates end] \
    [expr {[lindex $lates end] - [lindex $lates 0]}] [tcl::mathfunc::min {*}$earlies]]
  dict set ::skews $label [expr {[lindex $lates end] - [lindex $lates 0]}]
  return $mean
}

# top registers by clock
# ctl_clk registers are counted under ctl_clk alone. A register without an arrival stops the report.
set counted {}
set means {}
foreach clock {tck ctl_clk clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $counted $name]} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set late [active_edge_arrival $pin max]
    set early [active_edge_arrival $pin min]
    dict set counted $name 1
    lappend arrivals [list $name $early $late]
  }
  if {![llength $arrivals]} { error "no register is reached by $clock" }
  dict set means $clock [summary "registers $clock" $arrivals]
}

# partitions against the top's registers
set offsets {}
foreach pin [get_pins u_part*/clk] {
  dict set offsets [get_full_name [get_cells -of_objects $pin]] \
    [expr {[get_property $pin arrival_max_rise] + $internal - [dict get $means clk]}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "%-16s %-5s clock pin %.3f ns (early %.3f), with the view's %.3f ns inside %.3f ns, %+.3f ns against the top's clk mean" \
    [get_full_name [get_cells -of_objects $pin]] $corner $late $early $internal [expr {$late + $internal}] \
    [expr {$late + $internal - [dict get $means clk]}]]
}

# tree size
set cells 0
set trunks 0
set pending [list [[ord::get_db_block] findBTerm clk] [[ord::get_db_block] findBTerm tck]]
set pending [lmap bterm $pending { $bterm getNet }]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[$net getNonDefaultRule] ne "NULL"} { incr trunks }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|slgcp|dlygate4sd3)_} [[$inst getMaster] getName]]} continue
    incr cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts "tree cells $cells (buffers, delay cells and clock gates), nets on the trunk rule $trunks"

# targets of the specification, when asked for
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set misses {}
  set skew [dict get $skews "registers clk"]
  if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    lappend misses [format "clk registers' skew %.3f ns over %.3f ns" $skew $::env(CLOCK_SKEW_LIMIT)]
  }
  if {[dict size $offsets] != 4} { error "expected four partition clock pins, found [dict size $offsets]" }
  dict for {part offset} $offsets {
    if {abs($offset) > $::env(CLOCK_OFFSET_LIMIT)} {
      lappend misses [format "%s %+.3f ns from the registers' mean, beyond %.3f ns" $part $offset $::env(CLOCK_OFFSET_LIMIT)]
    }
  }
  if {[llength $misses]} {
    puts "clock targets FAIL at $corner: [join $misses {; }]"
    exit 1
  }
  puts "clock targets PASS at $corner"
}
