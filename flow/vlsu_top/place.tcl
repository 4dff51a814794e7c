source $::env(TOP_FLOW)/checks.tcl
source $::env(TOP_FLOW)/libraries.tcl

read_db $::env(TOP_BUILD)/2_floorplan.odb
read_checked_sdc $::env(TOP_FLOW)/func.sdc
source $::env(TOP_FLOW)/rc.tcl
corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Synthesis leaves about one buffer per logic cell. They are taken out here, and repair buffers only
# what placement needs.
remove_buffers

# scan outputs
# The RTL ties scan_out low. The tie comes off each port, and the dead tie logic goes too, so that no net
# named like a port keeps a driver of its own.
foreach port [get_ports scan_out*] {
  [[ord::get_db_block] findBTerm [get_full_name $port]] disconnect
}
eliminate_dead_logic

# tie cells
# Every flop of this kit has a reset pin, so each flop without a reset gets a tie cell of its own.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# global placement
# The strip is a quarter full. At a density of 0.6 the placer packed the load buffer, DMA port and crossbar into
# the middle of the strip, where global routing overflowed, so the cells are spread to 0.4.
global_placement -timing_driven -density 0.4 -pad_left 1 -pad_right 1

# scan chains
source $::env(TOP_FLOW)/scan.tcl

# port buffers
buffer_ports
check_constrained
estimate_parasitics -placement

# test controls
# scan_en is set free for repair, so that its net to every scan flop and clock gate is buffered, which case
# analysis would skip. Its own paths from the port are cut in this session alone: it is static in every mode,
# and the committed constraints keep its budget.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# electrical repair
repair_design

# Setup is repaired to 0.3 ns, so the clock tree and the routed wires have some room. Without it, weak
# buffer chains and a slow high-fanout gate were left on the load buffer's path at 0.05 ns.
repair_timing -setup -setup_margin 0.3 -max_passes 20 -skip_last_gasp

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
global_connect
check_supply
foreach name {VDD VSS} {
  check_power_grid -net $name
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(TOP_BUILD)/3_place.odb
