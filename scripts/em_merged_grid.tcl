# supply shapes as scripts/em_check_geometry.tcl writes them
source [file join [file dirname [info script]] em_check_geometry.tcl]

# the design, and its placed blocks with their transforms and supply pins
set out [open $::env(BLOCKS) w]
puts $out [join [list design [$block getName] [$block getDbUnitsPerMicron] {*}[microns [$block getDieArea]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getOrigin] x y
  puts $out [join [list block [$inst getName] [$master getName] [$inst getOrient] \
    [format %.4f [expr {$x / $scale}]] [format %.4f [expr {$y / $scale}]] {*}[microns [$inst getBBox]]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $::env(NETS) [$net getName]] < 0} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $out [join [list pin [$net getName] [$layer getName] {*}[microns $box] [$inst getName] [[$iterm getMTerm] getName]] \t]
    }
  }
}
close $out
