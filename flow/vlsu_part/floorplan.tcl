source flow/vlsu_part/common.tcl

read_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design vlsu_part

# scan flops
# Flops become scan flops before the outline is sized, so the 52% counts
# them, and before the grid is built, because scan_replace crashes on IHP once
# the power grid exists. Chains are stitched after global placement.
scan_replace

read_constraints func
check_constraints func

# outline
# The core holds the cells, scan flops included, and the macros at 52%. It
# would be 1.3 times as tall as wide, but it is never narrower than bank 0's
# two macros with the channel between them, nor than bank 1's data macro with
# the pin corridor, and that floor sets the width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / 0.52}]

set data_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set check_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x16_c2_bm_bist]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set check_width [expr {double([$check_master getWidth]) / $dbu}]
set check_height [expr {double([$check_master getHeight]) / $dbu}]
set halo 20.0
set north_channel [expr {2 * $halo}]

set pin_pitch 0.48
set corridor [expr {2 * $halo + [llength [get_ports *]] * $pin_pitch}]

set site_width 0.48
set row_height 3.78
set width [expr {max(sqrt($core_area / 1.3), $data_width + $check_width + $north_channel, $data_width + $corridor)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# the margins keep the core on the 0.48 by 0.42 track grid and on whole rows
set margin_x 4.80
set margin_y 7.56
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
initialize_floorplan \
  -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.2f x %.2f um, %.3f:1)" \
  $cell_area $macro_area [expr {$width * $height}] $width $height [expr {$height / $width}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
# Both banks' macros keep their pins on the edge that faces the logic: bank 0
# along the north edge with pins facing south, bank 1's data macro mirrored on
# the south edge with pins facing north, and its check macro facing it across
# a 90 um band that holds bank 1's read registers and decoder.
proc bank_macro {bank master} {
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master && [string match "u_bank${bank}*" [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no $master in bank $bank"
}

set band 90.0
place_macro -macro_name [bank_macro 0 RM_IHPSG13_1P_512x64_c2_bm_bist] \
  -location [list $core_x0 [expr {$core_y1 - $data_height}]] -orientation R0 -exact
place_macro -macro_name [bank_macro 0 RM_IHPSG13_1P_512x16_c2_bm_bist] \
  -location [list [expr {$core_x1 - $check_width}] [expr {$core_y1 - $check_height}]] -orientation R0 -exact
place_macro -macro_name [bank_macro 1 RM_IHPSG13_1P_512x64_c2_bm_bist] \
  -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name [bank_macro 1 RM_IHPSG13_1P_512x16_c2_bm_bist] \
  -location [list $core_x0 [expr {$core_y0 + $data_height + $band}]] -orientation R0 -exact
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
check_macros

# keep-outs
# rows end a halo short of every macro, and the channel between bank 0's
# macros carries only wires
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbBlockage_create $block \
  [expr {round(($core_x0 + $data_width) * $dbu)}] [expr {round(($core_y1 - $data_height - $halo) * $dbu)}] \
  [expr {round(($core_x1 - $check_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]

# pins
# All ports leave on the south edge in the corridor east of bank 1's data
# macro: bank 1's channel at the west end next to its macro, then clock,
# reset, bist and scan, then bank 0's channel. In each channel the request
# and response bits are grouped, with store and load data interleaved bit by
# bit, so the top's crossbar meets every byte lane in one place.
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bank_pins {bank} {
  set row_width [expr {[llength [bits req_row*]] / 2}]
  set tag_width [expr {[llength [bits req_tag*]] / 2}]
  set flip_width [expr {[llength [bits req_check_flip*]] / 2}]
  set pins {}
  foreach port {req_valid req_write req_credit rsp_valid rsp_write} {
    lappend pins "$port\[$bank\]"
  }
  foreach bit {0 1} {
    set index [expr {2 * $bank + $bit}]
    lappend pins "req_half\[$index\]" "rsp_single\[$index\]" "rsp_double\[$index\]"
  }
  for {set bit 0} {$bit < $row_width} {incr bit} {
    set index [expr {$bank * $row_width + $bit}]
    lappend pins "req_row\[$index\]" "rsp_row\[$index\]"
  }
  for {set bit 0} {$bit < $tag_width} {incr bit} {
    set index [expr {$bank * $tag_width + $bit}]
    lappend pins "req_tag\[$index\]" "rsp_tag\[$index\]"
  }
  for {set bit 0} {$bit < $flip_width} {incr bit} {
    lappend pins "req_check_flip\[[expr {$bank * $flip_width + $bit}]\]"
  }
  for {set byte 0} {$byte < 8} {incr byte} {
    lappend pins "req_wstrb\[[expr {$bank * 8 + $byte}]\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {$bank * 64 + $byte * 8 + $bit}]
      lappend pins "req_wdata\[$index\]" "rsp_rdata\[$index\]"
    }
  }
  return $pins
}

set shared_pins [concat clk rst_n idle \
  [bits {bist_en bist_men bist_wen bist_ren bist_addr* bist_pattern* bist_compare bist_clear bist_fail*}] \
  [bits {scan_en test_mode scan_in* scan_out*}]]
set ordered_pins [concat [bank_pins 1] $shared_pins [bank_pins 0]]

set all_pins [bits *]
if {[lsort $ordered_pins] ne [lsort $all_pins]} {
  error "pin order names [llength $ordered_pins] ports, the netlist has [llength $all_pins]"
}

# pins spread evenly over the corridor, alternating Metal2 and Metal4
set corridor_x0 [expr {$core_x0 + $data_width + $halo}]
set corridor_x1 [expr {$core_x1 - $halo}]
set track 0.48
set step [expr {($corridor_x1 - $corridor_x0) / ([llength $ordered_pins] - 1)}]
if {$step < $pin_pitch} {
  error "the corridor of [expr {$corridor_x1 - $corridor_x0}] um is too narrow for [llength $ordered_pins] pins"
}
set layers {Metal2 Metal4}
set index 0
set last_x 0.0
suppress_message PPL 70
foreach pin $ordered_pins {
  set x [expr {ceil(($corridor_x0 + $index * $step) / $track) * $track}]
  if {$x <= $last_x} {
    set x [expr {$last_x + $track}]
  }
  place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] \
    -location [list $x 0] -pin_size {0.3 0.6} -force_to_die_boundary -placed_status
  set last_x $x
  incr index
}
puts [format "pins: %d at %.2f um on average from %.2f to %.2f um" [llength $ordered_pins] $step $corridor_x0 $last_x]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

write_db $build_dir/2_floorplan.odb
check_other_modes $build_dir/2_floorplan.odb
