source flow/vlsu_part/common.tcl

read_db $build_dir/5_1_grt.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
# 10 threads, fixed, so that a run repeats
set_thread_count 10

# detailed route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/reports/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas after routing
# each repair needs another detailed route, so a few rounds at most
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/antennas.rpt

# fill
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_macros
check_supplies

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/5_route.odb

# routed parasitics for the repair that follows
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
