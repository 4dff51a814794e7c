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
# extraction, gives 6.91 ns for that path on T7's global-route database. The ECO stage, which sets
# ::rc_fitted, reads it after the platform's values for the nets it changes. The stages before routing keep the
# platform's values: in run T8, which took the fitted values in every stage, the first setup repair at global
# route started from -2.18 ns and had reached -1.21 ns when the run was stopped about 20 minutes later. Clock wire values are the platform's.
set rc_scale {slow 1.12 fast 0.88}
set rc_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_layer_fit [file join [file dirname [info script]] layer_rc.tcl]
if {![info exists ::rc_fitted]} {
  set ::rc_fitted 0
}

# With a corner named, a session that times that corner alone gets its values for all.
proc corner_rc {{only ""}} {
  global rc_scale rc_platform rc_layer_fit
  set rc_files [list $rc_platform]
  if {$::rc_fitted} {
    lappend rc_files $rc_layer_fit
  }
  if {$only ne "" && ![dict exists $rc_scale $only]} {
    error "corner_rc: no scale for corner $only"
  }
  foreach path $rc_files {
    set minimum [expr {$path eq $rc_platform ? 7 : 5}]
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
