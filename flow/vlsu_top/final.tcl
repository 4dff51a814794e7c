# the routed database as the final one, when the ECO stage is left out
source $::env(TOP_FLOW)/libraries.tcl

set build $::env(TOP_BUILD)
read_db $build/5_route.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
