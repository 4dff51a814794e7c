source flow/vlsu_part/common.tcl
source flow/vlsu_part/macro_hold.tcl

read_db $build_dir/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
check_macros

source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count 6

# routing resources
# Metal2 carries the cells' pins, so it keeps the largest reserve. Metal3
# keeps less than Metal2, because the pin corridor's nets fan out sideways and
# overflowed there with half of it held back.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# diodes at the macros' inputs (diodes.tcl), before the first global route,
# so that it routes them with everything else
source $flow_dir/diodes.tcl
add_macro_diodes
detailed_placement
check_placement -verbose

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# timing at global route
# as after the tree, the test controls stay free for repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports {scan_en test_mode}]
# Routed, bank 1's response registers drove up to 452 fF against the 300 fF
# limit, and one macro input missed hold by 2 ps, so design rules keep a
# third in reserve here and hold keeps 0.08 ns. A margin does not catch a net
# that detailed routing makes twice as long as global routing did: in P9 a
# single-strength flop drove 418 fF over 700 um of port-to-bank net, and a
# buf_1 370 fF over 680 um. Nets longer than 400 um are therefore buffered,
# so that no driver sees more than 400 um of estimated wire.
estimate_parasitics -global_routing
repair_design -cap_margin 30 -slew_margin 30 -max_wire_length 400
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
# The macros' inputs keep 0.3 ns (macro_hold.tcl has the reason), and their
# setup slack stays above 1 ns.
pad_macro_inputs 0.3 1.0
global_route -start_incremental
# the repairs put delay cells ahead of macro inputs, whose new nets need diodes
add_macro_diodes
detailed_placement
global_route -end_incremental
# Legalizing those diodes among the delay cells by the macros moved cells by
# 1.3 um on average and left bank 1's mask inputs at -0.05 ns (run P12), so
# setup is repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

# legality and supplies
check_placement -verbose
global_connect
check_supplies

# timing after repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
