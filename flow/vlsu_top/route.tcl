source $::env(TOP_FLOW)/checks.tcl
source $::env(TOP_FLOW)/libraries.tcl

read_db $::env(TOP_BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_FLOW)/func.sdc
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# detailed route
# on the layers that the floorplan set, Metal2 to TopMetal1
set_thread_count 8
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas after routing
# each repair needs another detailed route, so a few rounds at most
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $reports/antennas.rpt

# fill
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_macros
check_supply

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/5_route.odb
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# parasitics
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
