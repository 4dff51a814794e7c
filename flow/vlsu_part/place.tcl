source flow/vlsu_part/common.tcl

read_db $build_dir/2_pdn.odb
read_libraries
read_constraints func
check_constraints func
check_macros

source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# tie cells
# every IHP flop has a reset pin, so each flop without a reset gets a tie of its own
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# pin corridor density
# The port registers and their buffers filled the rows next to the pins, and
# global routing overflowed there, with the clock trunks losing their rule.
# A partial blockage holds the 60 um band above the corridor to half density
# in global placement. It is removed before legalization, which would take it
# as a full blockage and empty the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_x0 [$core xMax]
foreach bterm [$block getBTerms] {
  set pin_x0 [expr {min($pin_x0, [[$bterm getBBox] xMin])}]
}
set band [odb::dbBlockage_create $block $pin_x0 [$core yMin] [$core xMax] [expr {[$core yMin] + round(60 * $dbu)}]]
$band setMaxDensity 50

# global placement
global_placement -timing_driven -density 0.60
odb::dbBlockage_destroy $band

# scan chains
# The RTL ties scan_out low. The tie is taken off each scan output, and the
# four chains are stitched by location between the declared scan ports. The
# tie and its buffer are removed too: left in place, they keep driving a net
# that bears the port's name, and the written netlist then has two drivers on
# each scan output.
foreach port [get_ports scan_out*] {
  [[ord::get_db_block] findBTerm [get_full_name $port]] disconnect
}
eliminate_dead_logic
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_length [expr {($scan_flops + 3) / 4}]
set_dft_config -max_chains 4 -max_length $chain_length -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan

# electrical repair
estimate_parasitics -placement
# Bank 0's input registers lie up to 1 mm from their pins, so each input
# gets a buffer strong enough to drive that wire. Behind single-strength
# buffers the wires reached 300 fF and the inputs missed their budget.
buffer_ports -inputs -buffer_cell sg13g2_buf_4
buffer_ports -outputs
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies
check_constraints func

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
report_design_area
check_other_modes $build_dir/3_place.odb
