# Diodes at the macros' inputs
#
# repair_antennas sees a macro's input only through its LEF values, while the
# SRAM's own wire behind the pin takes up to 41% of the ratio, and the gate
# and metal inside the macro show only in the GDS. So a diode goes beside
# every macro input. A pin counts as served when its net has a diode within
# 80 um: the rows end 20 um short of the macros, and where many inputs meet,
# the legalizer takes their diodes up to 74 um away (run P12). Each diode
# starts on its pin and the next detailed placement moves it to the nearest
# free site.
#
# The gates behind the partition's input pins get no diode here: the rows by
# the pin corridor are 96% to 98% full and the pins' own wires take its
# vertical tracks, so there a diode lands 20 to 40 um above its gate, and in
# run P12 the diodes left 143 to 412 global-route overflows in the corridor
# and two to five clock trunks off their rule. The top puts a diode beside
# each partition input pin in its own strip (flow/vlsu_top/grt.tcl).

set pin_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_diode_count 0

# names go on from those that an earlier call gave
proc place_pin_diode {net x y} {
  set block [ord::get_db_block]
  while {[$block findInst pin_diode_$::pin_diode_count] ne "NULL"} {
    incr ::pin_diode_count
  }
  set inst [odb::dbInst_create $block $::pin_diode_master pin_diode_$::pin_diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# whether the net has a diode within 80 um of the point
proc has_diode {net x y} {
  set reach [expr {80 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# a diode for every macro input whose net has none within reach
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {[has_diode $net $x $y]} continue
      place_pin_diode $net $x $y
      incr added
    }
  }
  puts "macro input diodes: $added new"
  global_connect
}
