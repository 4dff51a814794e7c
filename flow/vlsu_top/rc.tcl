# parasitic corners
# Sign-off extracts the slow corner with the extraction rules' capacitance raised by 12% (max RC) and the fast
# corner with it lowered by 12% (min RC). The flow's estimates follow: the platform's layer and wire values are
# read again for each corner with their capacitance scaled alike, so that repair sees at slow the wire delay
# that sign-off will read. Run T4's sign-off read setup 0.83 ns worse than the flow's own extraction, which had
# one nominal corner. Resistance is not scaled, as sign-off does not scale it.
set rc_scale {slow 1.12 fast 0.88}

# With a corner named, a session that times that corner alone gets its values for all.
proc corner_rc {{only ""}} {
  global platform rc_scale
  if {$only ne "" && ![dict exists $rc_scale $only]} {
    error "corner_rc: no scale for corner $only"
  }
  source $platform/setRC.tcl
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set scaled 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    if {![regexp -- {-capacitance\s+(\S+)} $line -> cap]} continue
    dict for {corner scale} $rc_scale {
      if {$only ne "" && $corner ne $only} continue
      set where [expr {$only eq "" ? "-corner $corner" : ""}]
      eval [regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}] $where"]
    }
    incr scaled
  }
  if {$scaled < 7} {
    error "corner_rc: only $scaled capacitance settings found in $platform/setRC.tcl"
  }
  puts "parasitic corners: $scaled capacitance settings scaled by [expr {$only eq "" ? $rc_scale : [list $only [dict get $rc_scale $only]]}]"
}
