source flow/vlsu_part/common.tcl

read_db $build_dir/5_route.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count 6
set block [ord::get_db_block]

# routed parasitics
read_spef $build_dir/5_route.spef

# test controls free, as in the earlier repairs
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports {scan_en test_mode}]

report_worst_slack -max
report_worst_slack -min

# each signal net's pins and their places before repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]

# repair on routed wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# The router keeps a wire that it finds, so each net whose pins changed or
# moved loses its wiring and is routed again.
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_macros
check_supplies
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
