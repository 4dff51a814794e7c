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

# input slew
# The model gives each input one setup and one hold value, so it is written once at the inputs' buf_4 drive and
# once for each slew below, and scripts/view_slew_tables.py joins them into one view with tables over the slew
# that arrives at each pin. On T7E2 the single value read 0.30 ns less than the partition's own timing of a pin
# that the top drove with 0.93 ns of slew. set_input_transition has no effect on a port that has a driving cell,
# so the driving cells are cleared first.
set input_slews {0.05 0.15 0.3 0.6 1.0 1.5}
file mkdir $views/slews
set drive_model $views/slews/vlsu_part_${corner}_drive.lib
write_timing_model -library_name vlsu_part_$corner -cell_name vlsu_part $drive_model
foreach port [all_inputs -no_clocks] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set slew_models {}
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name vlsu_part_$corner -cell_name vlsu_part $views/slews/vlsu_part_${corner}_$slew.lib
  lappend slew_models $slew=$views/slews/vlsu_part_${corner}_$slew.lib
}
puts [exec python3 scripts/view_slew_tables.py $views/vlsu_part_$corner.lib $drive_model {*}$slew_models]

if {$corner eq "slow"} {
  write_abstract_lef $views/vlsu_part.lef
}
