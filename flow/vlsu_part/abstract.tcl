source flow/vlsu_part/common.tcl

set corner $::env(CORNER)
set conditions [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_conditions [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_db $::env(DATABASE)
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$conditions.lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_conditions.lib
}

# A routed partition brings its tree and its extracted parasitics. Views
# of the partition after its clock tree (CLOCK_TREE set) let the top balance
# its tree before the partition is routed.
set timing_views 1
if {[info exists ::env(SPEF)] || [info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_constraints func

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
file mkdir $views
write_timing_model -library_name vlsu_part_$corner -cell_name vlsu_part $views/vlsu_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/vlsu_part.lef
}
