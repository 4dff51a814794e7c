source $::env(TOP_FLOW)/checks.tcl
source $::env(TOP_FLOW)/libraries.tcl

read_db $::env(TOP_BUILD)/3_place.odb
read_checked_sdc $::env(TOP_FLOW)/func.sdc
source $::env(TOP_FLOW)/rc.tcl
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions off the tree
# The builder reads the partitions' insertion from their views and gives them a macro tree of its own, but its
# balancing against the clock gates' subtrees then left the registers 11 ns from the clock pin. The partitions'
# clock pins are therefore taken off the net while the tree is built, and get a trunk of their own below.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend partition_pins $iterm
  }
}

# clock gate copies
# A gate whose registers spread over more than 400 um gets a copy for each further 400 um, each placed amid its
# share of the registers, so that no gated subtree runs along the strip. Left whole, the command port's gates
# drove subtrees across 3 mm, whose latency their enables lost in the gating check. The gate that makes ctl_clk
# stays whole, since the clock is defined on its output.
set span [expr {400 * $dbu}]
set copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] eq "u_ctl_clock.u_cell"} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm [lindex [$iterm getAvgXY] 1]] }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {int(ceil(([lindex $sinks end 1] - [lindex $sinks 0 1]) / double($span)))}]
  for {set g 0} {$g < $groups} {incr g} {
    set share [lrange $sinks [expr {$g * [llength $sinks] / $groups}] [expr {($g + 1) * [llength $sinks] / $groups - 1}]]
    set x [expr {([lindex $share 0 1] + [lindex $share end 1]) / 2}]
    set y [lindex [[lindex $share [expr {[llength $share] / 2}] 0] getAvgXY] 2]
    if {$g == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$g"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy_$g"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $share {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gate copies: $copies"
detailed_placement

# clock tree
# The kit's Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold 8 sinks at most. ctl_clk is
# deleted while the tree is built, so that its gate is balanced with the other clock gates of clk and ctl_clk
# gets its tree below the gate. As a clock of its own it was left 3.2 ns later than clk. The tree is built
# without a non-default rule, since timing repair can stop on one (ODB-0445), and the trunks get theirs before
# global routing. Dummy loads are left out, because the builder finds no layout for them on this kit (CTS-0118).
delete_generated_clock [get_clocks ctl_clk]
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# a delay cell ahead of clock pins that share one net, placed at the first of them
proc delay_before {iterms} {
  set first [lindex $iterms 0]
  set location [[$first getInst] getLocation]
  set output [add_buffer clkdelay_[incr ::delays] sg13g2_dlygate4sd3_1 [$first getNet] {*}$location]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

# partition trunk
# Repeaters at most 400 um apart run west from the clock pin along the strip's top rows, and a tap buffer
# under each partition drives its clock pin.
set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set trunk_y [expr {$strip_top - 3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set spacing [expr {400 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_roots $iterm }
}
set x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]
set net $clock_net
set repeaters 0
set taps {}
foreach pin [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $partition_pins] {
  set tap_x [lindex [$pin getAvgXY] 1]
  while {$x - $tap_x > $spacing} {
    set x [expr {$x - $spacing}]
    set net [add_buffer clkbuf_trunk_[incr repeaters] sg13g2_buf_16 $net $x $trunk_y]
  }
  set part [[$pin getInst] getName]
  set tap [add_buffer clkbuf_$part sg13g2_buf_16 $net $tap_x [expr {$trunk_y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]]
  $pin connect $tap
  dict set taps $part clkbuf_$part
}
puts "partition trunk: $repeaters repeaters, [dict size $taps] taps"
estimate_parasitics -placement

# partition balance
# A partition's registers see its clock pin's arrival plus the view's own insertion, taken midway between its
# earliest and latest registers. Delay cells go ahead of each tap until that sum lies within half a delay cell
# of the top registers' mean arrival at the slow corner. Where a partition is later than the registers, they go
# ahead of the tree's root instead.
set internal [view_clock_latency [glob $part_views/*slow*.lib]]
set_propagated_clock [all_clocks]

# Clock wires are estimated on Metal4 from here on. With the platform's clock wire, run T3's tree read its
# registers 0.61 ns later than extracted after routing and the partitions 0.2 to 0.6 ns too early against them.
# On Metal4 the same tree gave each partition's offset from the registers' mean within 0.07 ns of the extracted one.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set delays 0
set step 0.6
for {set round 0} {$round < 20} {incr round} {
  set mean [register_mean]
  set changed 0
  set latest 0.0
  dict for {part tap} $taps {
    set arrival [expr {[get_property [get_pins $part/clk] arrival_max_rise] + $internal}]
    set latest [expr {max($latest, $arrival)}]
    if {$mean - $arrival > $step / 2} {
      delay_before [list [[$block findInst $tap] findITerm A]]
      incr changed
    }
  }
  if {!$changed && $latest - $mean > $step / 2} {
    delay_before $tree_roots
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "clock delay cells: $delays"
set mean [register_mean]
dict for {part tap} $taps {
  puts [format "%s clock pin %.3f ns, with the view's %.3f ns inside, against the registers' mean %.3f ns" $part \
    [get_property [get_pins $part/clk] arrival_max_rise] $internal $mean]
}
estimate_parasitics -placement
detailed_placement

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_FLOW)/func.sdc

# test controls
# As in placement, scan_en is free for repair, so that the shift paths from each flop to the next one's scan
# input get hold repair with the functional ones. Its own paths from the port are cut in this session alone.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# With both corners in one session, the fast corner sees ctl_clk with its slow latency up to the gate, so hold
# into ctl_clk registers reads about 1.7 ns short there and is left out of repair. Each corner alone times it in
# the reports.
set_false_path -hold -to [all_registers -clock ctl_clk -data_pins]

# timing repair at slow and fast
estimate_parasitics -placement
repair_design
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
# On T5's tree database, taking out its two long rebuffer chains moved the worst endpoint from -0.96 to -0.46 ns.
source $::env(TOP_FLOW)/chains.tcl
remove_rebuffer_chains 4
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supply

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(TOP_BUILD)/4_cts.odb
