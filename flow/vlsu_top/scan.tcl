set block [ord::get_db_block]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands across the segment, from the south band up to the partitions, so that each link is
# short. The band height balances the length of the bands against the steps within them.
proc snake {flops} {
  if {[llength $flops] < 2} { return $flops }
  set points [lmap inst $flops { concat $inst [location $inst] }]
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set bottom [lindex $ys 0]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {([lindex $point 2] - $bottom) / $band}] $point
  }
  set ordered {}
  set east_first 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$east_first} { set row [lreverse $row] }
    foreach point $row { lappend ordered [lindex $point 0] }
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# A synchronizer's first stage must never drive a live path, so it never ends a segment that a lockup latch
# or a scan output follows. It moves one place up, where only the next flop's scan input reads it.
proc keep_first_stage_inside {flops} {
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [string match *.u_stage1 [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }
  return $flops
}

# scan flops by domain
set control {}
foreach cell [all_registers -clock ctl_clk -cells] {
  dict set control [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lappend flops [concat $inst [location $inst]]
}
set flops [lsort -integer -index 1 $flops]
set chains 8
set tap_flops [lmap cell [get_cells -filter "ref_name =~ sg13g2_df*" u_tap.*] { get_full_name $cell }]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  connect_pin [lindex $flop 0] SCE $scan_enable
}

# partitions
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vlsu_part"} { dict set parts [$inst getName] $inst }
}

# chains
# Chain c = 2p + k runs from scan_in[c] through the top's clk flops of one slice of the strip, the partition
# chains 2k and 2k + 1 of u_part<p>, one clk flop beside the partition's pins and the slice's ctl_clk flops
# behind a lockup latch, to scan_out[c]. The slices are taken west to east in equal counts of flops. A flop
# drives each partition chain and takes its output, because the partition's own setup and clock-to-output
# leave no room for the wire from the east edge in functional mode.
set tie_high_net ""
set report {}
for {set c 0} {$c < $chains} {incr c} {
  set p [expr {$c / 2}]
  set k [expr {$c % 2}]
  set part [dict get $parts u_part$p]
  set from [expr {$c * [llength $flops] / $chains}]
  set to [expr {($c + 1) * [llength $flops] / $chains - 1}]
  set core_flops {}
  set control_flops {}
  foreach flop [lrange $flops $from $to] {
    set inst [lindex $flop 0]
    if {[dict exists $control [$inst getName]]} {
      lappend control_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set first [expr {2 * $k}]
  set second [expr {2 * $k + 1}]

  # flop after the partition
  lassign [[$part findITerm "scan_out\[$second\]"] getAvgXY] found pin_x pin_y
  set tail ""
  set nearest ""
  foreach inst $core_flops {
    if {[string match *.u_stage1 [$inst getName]]} continue
    lassign [location $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set tail $inst
    }
  }
  set core_flops [lsearch -all -inline -not -exact $core_flops $tail]
  set core_flops [keep_first_stage_inside [snake $core_flops]]
  set control_flops [keep_first_stage_inside [snake $control_flops]]

  # top flops
  set link [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach inst $core_flops {
    connect_pin $inst SCD $link
    set link [output_net $inst]
  }

  # partition chains
  connect_pin $part "scan_in\[$first\]" $link
  set link [new_net "u_part${p}_scan_out_$first"]
  connect_pin $part "scan_out\[$first\]" $link
  connect_pin $part "scan_in\[$second\]" $link
  set link [new_net "u_part${p}_scan_out_$second"]
  connect_pin $part "scan_out\[$second\]" $link
  connect_pin $tail SCD $link
  set link [output_net $tail]

  # lockup latch
  # The latch is open while clk is low, so a value launched on clk reaches the ctl_clk flops half a shift
  # cycle later, after the gated clock has risen. Its reset is tied off.
  set latch ""
  if {[llength $control_flops]} {
    if {$tie_high_net eq ""} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
      set tie_high_net [new_net scan_lockup_reset_n]
      connect_pin $tie L_HI $tie_high_net
      lassign [location [lindex $control_flops 0]] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$c]
    connect_pin $latch D $link
    connect_pin $latch GATE_N [[$block findBTerm clk] getNet]
    connect_pin $latch RESET_B $tie_high_net
    set link [new_net scan_lockup_${c}_q]
    connect_pin $latch Q $link
    lassign [location [lindex $control_flops 0]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    foreach inst $control_flops {
      connect_pin $inst SCD $link
      set link [output_net $inst]
    }
  }

  # scan output
  set port [$block findBTerm "scan_out\[$c\]"]
  $port disconnect
  $port connect $link

  set top_flops [expr {[llength $core_flops] + 1 + [llength $control_flops]}]
  lappend report [format "chain %d: scan_in\[%d\], %d top flops, u_part%d scan chains %d and %d, 1 top flop%s, scan_out\[%d\]: %d top flops in all" \
    $c $c [llength $core_flops] $p $first $second \
    [expr {$latch eq "" ? "" : ", [$latch getName], [llength $control_flops] ctl_clk flops"}] $c $top_flops]
}

# chain report
file mkdir $::env(TOP_BUILD)/reports
set file [open $::env(TOP_BUILD)/reports/scan_chains.txt w]
puts $file [join $report \n]
puts $file "TAP flops left out of the chains, because they select the test modes: [llength $tap_flops]"
foreach name [lsort -dictionary $tap_flops] { puts $file "  $name" }
close $file
puts [join $report \n]
