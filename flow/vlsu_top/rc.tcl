# parasitic corners
# Sign-off extracts the slow corner with the extraction rules' capacitance raised by 12% (max RC) and the fast
# corner with it lowered by 12% (min RC). The flow's estimates follow: the platform's layer and wire values are
# read again for each corner with their capacitance scaled alike, so that repair sees at slow the wire delay
# that sign-off will read. Run T4's sign-off read setup 0.83 ns worse than the flow's own extraction, which had
# one nominal corner. Resistance is not scaled, as sign-off does not scale it.
#
# The platform's layer values come from small designs. On the routed top of run T7 they read Metal5, which holds
# 37% of the signal wire, at 0.086 fF/um, where the extraction gives 0.205 fF/um, and the estimate at global
# route took 6.40 ns for the data path of the worst setup path, u_part3/rsp_tag[22] into u_load_buffer.count[3],
# where sign-off took 7.22 ns. layer_rc.tcl, written by scripts/fit_layer_rc.py from T7's routed DEF and nominal
# extraction, replaces the layer and signal wire values after the platform's are read: on T7's global-route
# database it gives 6.91 ns for that path. Clock wire values stay the platform's.
set rc_scale {slow 1.12 fast 0.88}
set rc_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl [file join [file dirname [info script]] layer_rc.tcl]]

# With a corner named, a session that times that corner alone gets its values for all.
proc corner_rc {{only ""}} {
  global rc_scale rc_files
  if {$only ne "" && ![dict exists $rc_scale $only]} {
    error "corner_rc: no scale for corner $only"
  }
  foreach path $rc_files minimum {7 5} {
    source $path
    set file [open $path]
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
    if {$scaled < $minimum} {
      error "corner_rc: only $scaled capacitance settings found in $path"
    }
    puts "parasitic corners: $scaled capacitance settings of [file tail $path] scaled by [expr {$only eq "" ? $rc_scale : [list $only [dict get $rc_scale $only]]}]"
  }
}
