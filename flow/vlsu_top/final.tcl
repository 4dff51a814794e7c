# the routed database as the final one, when the ECO stage is left out
source $::env(TOP_FLOW)/libraries.tcl

set build $::env(TOP_BUILD)
read_db $build/5_route.odb
write_def $build/final.def
# A routing statement with one point and no via marks a dropped segment: the ECO trial on T6 left 577 nets open so.
if {[catch {exec python3 scripts/point_wires.py $build/final.def} report]} {
  puts $report
  error "open nets in $build/final.def"
}
puts $report
write_db $build/final.odb
write_verilog $build/final.v
