source $::env(TOP_FLOW)/checks.tcl
source $::env(TOP_FLOW)/libraries.tcl

read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_FLOW)/func.sdc
source $::env(TOP_FLOW)/rc.tcl
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc place_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# partition pin diodes
# The partitions' abstract has no antenna values, so check_antennas and repair_antennas can't see the metal
# on either side of their pins. A diode goes beside each partition input, at the strip's edge under the pin,
# and beside each gate input that a partition output drives.
set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode antenna_[incr diodes] $net $x [expr {$strip_top - $row_height}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] found x y
        place_diode antenna_[incr diodes] $net $x $y
      }
    }
  }
}
puts "partition pin diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# registers on the tree's upper levels
# The tree builder can hang a register on a net that also feeds clock buffers. In T6 it hung
# u_error_collect.event_double[8] on clknet_5_25_1_clk_regs, 540 um from its level-5 buffer and 1.9 mm of routed
# net in all, and its clock pin read 366.6 ps of slew at the typical corner against sign-off's 150 ps. A register
# further than 250 um from the driver of such a net moves to the nearest leaf net of the same tree with fewer than
# eight loads, where its neighbours are clocked.
proc tree_suffix {inst_name} {
  regsub {^clkbuf_(leaf_)?[0-9_]+(_f_|__f_|_)?} $inst_name {} suffix
  return $suffix
}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      lappend leaf_nets [list $net [tree_suffix [[$iterm getInst] getName]] $iterm]
    }
  }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate4sd3)_} [$master getName]]} {
      incr buffers
    } elseif {![$master isBlock] && ![string match sg13g2_dl* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || !$buffers || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set suffix [tree_suffix [[$driver getInst] getName]]
  lassign [$driver getAvgXY] found dx dy
  foreach reg $registers {
    lassign [$reg getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) <= 250000} continue
    set best ""
    set best_distance 0
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_suffix leaf_driver
      if {$leaf_suffix ne $suffix || [llength [clock_loads $leaf_net]] >= 8} continue
      lassign [$leaf_driver getAvgXY] found lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "register [[$reg getInst] getName] stays on [$net getName]: no leaf net of its tree has room"
      continue
    }
    $reg disconnect
    $reg connect $best
    incr moved
    puts "register [[$reg getInst] getName] moved from [$net getName] to [$best getName], [expr {$best_distance / 1000}] um from its driver"
  }
}
puts "registers moved off the tree's upper levels: $moved"

# trunk rule
# Every clock net that reaches no register or latch is a trunk above the last buffer level. Nets into the
# partitions' clock pins count as trunks, because the partitions' own buffers lie below them. Trunks get
# double width and double spacing.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk \
    -width {Metal1 0.32 Metal2:Metal5 0.40 TopMetal1 3.28} \
    -spacing {Metal1 0.36 Metal2:Metal5 0.42 TopMetal1 3.28}
}
set trunks 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm tck] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate4sd3)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks with the double rule: $trunks"

# routing resources
# Each partition brings 238 nets down on Metal2 within 237 um, about seven in each 7.2 um tile of 15 Metal2
# tracks, so Metal2 keeps only 0.45 in reserve. A region adjustment of 0.1 under the pin rows, with 0.65
# elsewhere, underflowed the capacity of some tiles (GRT-0114) and gave Metal2 65,000 tracks in them. With 0.3
# on Metal2 and Metal3, the first detailed-route pass had 45,000 violations, most of them Metal2 shorts.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# design rules with margins
# Without a margin, run T3 was left with 274 slew and 127 capacitance misses once extracted, among them a
# 0.18 pF wire on an o21ai_1 in the load buffer's completion path (2.1 ns of delay). The margins are applied
# on placement parasitics ahead of routing, because after global routing every repair reroutes its nets
# incrementally, and 50% margins there had not finished one pass in 30 minutes.
# test_mode is held at 0 in the functional constraints, and the resizer leaves a constant net alone: in T6 it
# ran unbuffered from its port over 3.6 mm to the four partitions (4,979 um routed, 1.02 pF), with 3.42 ns of
# slew at sign-off against 2.507 ns. It is released for the design-rule repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 50 -cap_margin 50
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# global route
file mkdir $::env(TOP_BUILD)/reports
# Congestion is allowed here, and judged at the end of the stage. T8's placement left 5 overflows after 50
# iterations, all of them in Metal2 tiles with no vertical capacity, on nets of two or three gates within 15 um.
# The router writes a congestion report only where overflow remains, so the reports of an earlier run are
# removed first.
file delete {*}[glob -nocomplain $::env(TOP_BUILD)/reports/congestion*.rpt]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt -verbose \
  -allow_congestion

# timing at global route
# as after the tree, with hold into ctl_clk registers left to the single-corner reports
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -hold -to [all_registers -clock ctl_clk -data_pins]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Design rules are repaired on placement parasitics inside one incremental route: with global-route
# parasitics every repaired net is routed again at once, and the router's search for congested neighbours then
# kept repair_design in its first pass for over 25 minutes.
# Setup is repaired on global-route parasitics, which see the detours that placement parasitics miss. In T4 the
# repair on placement parasitics found 35 violating endpoints and repaired 3, while global-route parasitics read
# -6.08 ns and the routed top -1.74 ns (-2.57 ns at sign-off), on long crossbar nets that the router took around
# the congested Metal2 under the partitions. On T4's clock tree database, this repair took the global-route
# estimate from -6.30 to -1.09 ns in 36 minutes (116 cells sized up, 56 buffers). It takes the worst tenth of the
# violating endpoints, as a full pass had sat on one clock gate's enable for 30 minutes. The resizer routes each
# changed net again itself; detailed placement then moves cells, whose nets are routed again incrementally.
# Data nets are held to a slew of 0.6 ns here, against the library's limits of several ns. On T5's global-route
# database at the slow corner's parasitics, the crossbar paths into the far partitions ran through weak drivers
# with slews of 0.5 to 0.9 ns on long wires (u_part3/req_wdata[69] at -1.14 ns once extracted). Repairing to
# 0.6 ns there inserted 4,556 buffers and took TNS from -87.5 to -43.5 ns; the paths into the partitions left
# the worst 40 endpoints, and those left were the ones behind rebuffer chains, which cts.tcl now removes.
set_max_transition 0.6 [current_design]
global_route -start_incremental
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 10 -skip_last_gasp -verbose
# Chains that this repair strings are taken out inside the incremental route, so that the joined nets are routed
# again (on T5's global-route database: -0.63 to -0.45 ns).
source $::env(TOP_FLOW)/chains.tcl
global_route -start_incremental
remove_rebuffer_chains 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_setup.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# design rules and setup on global-route parasitics
# The repairs above reroute their nets, and some of the new routes detour round the crowded strip under the
# partitions. In T6 net41229 (bist_addr[5] into u_part1, 502 um between its pins) was routed over 5,539 um and
# read 3.27 ns of slew, and the setup path into u_part3/req_wstrb[13] lost 0.59 ns on a 2,312 um route of a
# 1,082 um net; sign-off read -0.314 ns where this stage had read -0.11 ns. The global routes are now in the
# parasitics, so each repair sees the detours. Slew is held to 1.5 ns in this pass so that only such nets are
# repaired, and the repair also splits nets over the fanout limit (the timer counts the partition pin diodes as
# loads, sign-off does not).
puts "late repairs start [clock format [clock seconds] -format %H:%M:%S]"
set_max_transition 1.5 [current_design]
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_late_drv.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
puts "late setup repair start [clock format [clock seconds] -format %H:%M:%S]"
repair_timing -setup -setup_margin 0.2 -repair_tns 10 -skip_last_gasp -verbose
global_route -start_incremental
remove_rebuffer_chains 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_late_setup.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "hold repair start [clock format [clock seconds] -format %H:%M:%S]"
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_hold.rpt -allow_congestion

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas

# legality and supplies
check_placement -verbose
global_connect
check_supply

# overflow left for detailed routing
# An incremental route reroutes only the changed nets and gives up on overflow sooner than a full one, and it
# writes its report to the file of the last full route, not to the one that it is given. In the rebuild of R2's
# commit it left 56 tiles in the strip under the partitions over capacity by one to three tracks after the setup
# repair, among clock nets on the double rule, where R2 had left none. The stage therefore ends with one full
# route of every net, judged by the router itself: its report file also lists tiles that were over capacity
# before its extra iterations (343 in that rebuild, whose final table read no overflow).
# A tile without capacity on a layer overflows when a net of neighbouring gates needs that layer's direction
# there; the detailed router takes such nets on the layers around, so such tiles alone are let through. Any
# overflow in a tile with capacity is congestion, and the stage stops on it.
proc overflow_tiles {report} {
  if {![file exists $report]} {
    return {0 0}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set empty [regexp -all {capacity:0 usage:} $text]
  set full [regexp -all {capacity:[1-9][0-9]* usage:} $text]
  return [list $empty $full]
}
set congestion_report $::env(TOP_BUILD)/reports/congestion_final.rpt
file delete $congestion_report
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  puts $message
  lassign [overflow_tiles $congestion_report] empty full
  puts "global route overflow at the end of the stage: $empty tiles without capacity, $full tiles with capacity"
  if {$full > 0 || $empty == 0} {
    error "grt.tcl: global route ends congested, see $congestion_report"
  }
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose -allow_congestion
} else {
  puts "global route overflow at the end of the stage: none"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(TOP_BUILD)/5_1_grt.odb
