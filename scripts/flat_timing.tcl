set corner $::env(CORNER)
set mode $::env(MODE)
set instances $::env(INSTANCES)
set no_parasitics [expr {$::env(NO_PARASITICS) ne "0"}]
set result [open $::env(RESULT) w]
set problems 0

proc record {key args} {
  puts $::result "$key [join $args]"
  flush $::result
}

proc problem {text} {
  puts "flat_timing: $text"
  record problem $text
  incr ::problems
}

# Every warning that a step prints is a finding, so the step's output is caught and printed again.
proc quiet_step {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    problem "$label: $message"
    return 0
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $log]
  foreach warning [lrange $warnings 0 4] {
    problem "$label: $warning"
  }
  if {[llength $warnings] > 5} {
    problem "$label: [llength $warnings] warnings in all, see the log"
  }
  return 1
}

# loads on the net of a driver pin or input port, or -1 when the name is not found
proc load_count {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
      return 0
    }
    set name [get_full_name $net]
  } elseif {![llength [get_ports -quiet $name]]} {
    return -1
  }
  sta::redirect_string_begin
  catch {report_net $name}
  set report [sta::redirect_string_end]
  if {![regexp {Number of loads: (\d+)} $report -> loads]} {
    return -1
  }
  return $loads
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
record session $mode $corner

# libraries of this corner only
# The kit characterizes its fast SRAM views at -55 C and the cells at -40 C.
set conditions [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_conditions [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner [require_file $platform/lib/sg13g2_stdcell_$conditions.lib]
foreach master $sram_masters {
  read_liberty -corner $corner [require_file $sram_dir/lib/${master}_$sram_conditions.lib]
}

set libraries [lmap library [get_libs *] { get_name $library }]
record libraries {*}$libraries
foreach library $libraries {
  if {![string match *_$conditions $library] && ![string match *_$sram_conditions $library]} {
    problem "library $library is not of the $corner corner"
  }
}

# netlists
set linked [quiet_step "read netlists" {
  read_verilog [require_file $::env(TOP_NETLIST)]
  read_verilog [require_file $::env(PART_NETLIST)]
  link_design $::env(TOP_MODULE)
}]
if {!$linked} {
  close $result
  exit 1
}

# partition instances named in the top's RTL
foreach name $instances {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    problem "instance $name is not in the top netlist"
  } elseif {[get_property $cell ref_name] ne $::env(PART_MODULE) || ![get_property $cell is_hierarchical]} {
    problem "instance $name is [get_property $cell ref_name], not the netlist of $::env(PART_MODULE)"
  }
}
set extra {}
foreach cell [get_cells -quiet -filter "ref_name == $::env(PART_MODULE)" *] {
  if {[get_full_name $cell] ni $instances} {
    lappend extra [get_full_name $cell]
  }
}
if {[llength $extra]} {
  problem "instances of $::env(PART_MODULE) outside the list: $extra"
}

# A cell without a Liberty view is a black box, and OpenSTA times nothing through it.
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
record leaves $leaves
record unlinked [llength $unlinked]
if {[llength $unlinked]} {
  problem "[llength $unlinked] cells without a Liberty view, first [lrange $unlinked 0 4]"
}

# parasitics of each level, the partition's once for each instance
if {$no_parasitics} {
  record parasitics none
} else {
  quiet_step "top parasitics" {
    read_spef [require_file $::env(TOP_SPEF)]
  }
  foreach name $instances {
    quiet_step "$name parasitics" {
      read_spef -path $name [require_file $::env(PART_SPEF)]
    }
  }
  # A driver whose net reaches no load (an unused input bit, a spare Q_N) delays nothing, so it is only counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    problem "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set loadless 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {[load_count [string trim $name]] == 0} {
      incr loadless
    } else {
      lappend unannotated [string trim $name]
    }
  }
  record parasitics spef
  record unannotated [llength $unannotated] $loadless
  if {[llength $unannotated] > $::env(MAX_UNANNOTATED)} {
    problem "[llength $unannotated] loaded drivers without full parasitics, more than $::env(MAX_UNANNOTATED), first [lrange $unannotated 0 4]"
  }
}

# constraints
# With parasitics the clocks are propagated through the routed tree of both levels, as in the top's routed
# reports. Without them the clocks stay ideal.
if {!$no_parasitics} {
  set ::clock_tree_built 1
}
quiet_step "$mode.sdc" {
  read_sdc [require_file $::env(SDC_DIR)/$mode.sdc]
}
if {!$no_parasitics} {
  set_propagated_clock [all_clocks]
}

# The port budgets count from the register nearest the mean clock arrival, which the flat design chooses among
# the partitions' registers too, so the choice is recorded.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  record reference [string map {, " "} $key]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  set first [lindex [split $setup_log \n] 0]
  problem "check_setup: $first"
}

# slack of the whole design
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  record $check [format %.4f $worst] [format %.4f $total] $count
}

# paths that cross the partition boundary, and the top's ports
set boundary_in {}
set boundary_out {}
foreach name $instances {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}

proc crossing {label side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
  record crossing $label [expr {$side eq "max" ? "setup" : "hold"}] $worst [llength $paths]
}

foreach side {max min} {
  if {[llength $boundary_in]} {
    crossing into_partition $side -through $boundary_in
  }
  if {[llength $boundary_out]} {
    crossing out_of_partition $side -through $boundary_out
  }
  crossing from_top_inputs $side -from [all_inputs]
  crossing to_top_outputs $side -to [all_outputs]
}

# worst setup path out of each partition, split at the last pin inside it: the arrival at the start point,
# there and at the endpoint, and the required time
foreach name $instances {
  set outputs [get_pins -quiet $name/* -filter "direction==output"]
  set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    record boundary $name none
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set boundary ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if {[string first $name/ $pin] == 0} {
      set boundary [list $pin [get_property $point arrival]]
    }
  }
  if {$boundary eq ""} {
    record problem "the worst path out of $name has no pin inside it"
    incr problems
    continue
  }
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  record boundary $name [format "%.4f %.4f %.4f %.4f %.4f" $slack $launch [lindex $boundary 1] $arrival \
    [expr {$arrival + $slack}]] [get_full_name [get_property [lindex $points 0] pin]] [lindex $boundary 0] \
    [get_full_name [get_property [lindex $points end] pin]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
if {[llength $boundary_in]} {
  report_checks -path_delay max -through $boundary_in -fields {slew cap} -digits 3
}
if {[llength $boundary_out]} {
  report_checks -path_delay max -through $boundary_out -fields {slew cap} -digits 3
}

record problems $problems
record done
close $result
exit [expr {$problems ? 1 : 0}]
