source $::env(TOP_FLOW)/checks.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set conditions [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set views $::env(VIEWS)
file mkdir $views/slews

# one corner a session, so that the fast view keeps its own delays
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$conditions.lib
read_liberty -corner $corner [glob $::env(PART_VIEWS)/*_$corner.lib]
read_db $::env(DATABASE)

# A routed top is read with its extraction; a placed one (no SPEF) with the estimate, for a first look.
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_checked_sdc $::env(TOP_FLOW)/func.sdc
if {![info exists ::env(SPEF)]} {
  source $::env(TOP_FLOW)/rc.tcl
  corner_rc $corner
  estimate_parasitics -placement
}

# The model would count the clock ports' driving cell into every arc, so it is taken off the clocks. The data
# inputs are written once at the SDC's buf_4 drive and once for each input slew, and the models are joined into
# tables of setup and hold over the slew at the pin, as for the partition.
foreach port [get_ports {clk tck}] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set drive_model $views/slews/vlsu_top_${corner}_drive.lib
write_timing_model -library_name vlsu_top_$corner -cell_name vlsu_top $drive_model

foreach port [all_inputs -no_clocks] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set slew_models {}
foreach slew {0.05 0.15 0.3 0.6 1.0 1.5} {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name vlsu_top_$corner -cell_name vlsu_top $views/slews/vlsu_top_${corner}_$slew.lib
  lappend slew_models $slew=$views/slews/vlsu_top_${corner}_$slew.lib
}
puts [exec python3 scripts/view_slew_tables.py $views/vlsu_top_$corner.lib $drive_model {*}$slew_models]

if {$corner eq "slow"} {
  write_abstract_lef $views/vlsu_top.lef
}
