source $::env(TOP_FLOW)/checks.tcl
source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/rc.tcl
source $::env(TOP_FLOW)/finish.tcl

read_db $::env(TOP_BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_FLOW)/func.sdc
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# detailed route
# on the layers that the floorplan set, Metal2 to TopMetal1
# 12 threads, fixed, so that a run repeats; the stage runs alone on the machine's 15 cores
set_thread_count 12
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

antenna_rounds $reports
fill_and_check
report_design_area

# The routed database goes to the ECO stage (eco.tcl), with its parasitics at each corner.
write_db $::env(TOP_BUILD)/5_route.odb
extract_corners $::env(TOP_BUILD)/5_route
