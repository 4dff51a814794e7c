source $::env(TOP_FLOW)/checks.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_lib.lib
read_liberty [glob $::env(PART_VIEWS)/*$corner*.lib]

read_db $::env(DATABASE)

# A routed database is timed with its tree and its extracted parasitics, a placed one with ideal clocks.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
}
read_checked_sdc $::env(TOP_FLOW)/$::env(MODE).sdc
check_constrained
if {![info exists ::env(SPEF)]} {
  source $::env(TOP_FLOW)/rc.tcl
  corner_rc $corner
  estimate_parasitics -placement
}

puts "mode $::env(MODE) corner $corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
