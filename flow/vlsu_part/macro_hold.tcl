# Hold on the SRAMs' inputs, with delay cells ahead of each pin
#
# The macros' hold times are large (0.96 ns on A_DIN at the slow corner), so
# hold slack on their inputs follows the data path's wire delay closely, and
# global-route parasitics can misjudge it on single nets. In run P8 one net
# into u_bank0's data macro read 118 fF at global route and 57 fF extracted
# (4,117 sampled nets agreed within 16% in sum), and its A_DIN pin went from
# +0.133 ns (fast) and +0.373 ns (slow) at global route to -0.076 and -0.117
# ns routed. Each macro input therefore gets delay cells until its hold slack
# at global route reaches margin_ns in both corners, while its setup slack
# stays above setup_floor_ns. Other endpoints keep repair_timing's margin.
#
# Returns the number of delay cells inserted; with dry_run set, it only lists
# the pins below the margin.
proc pad_macro_inputs {margin_ns setup_floor_ns {dry_run 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set below 0
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[$mterm getName]"
      set pin [get_pins $name]
      if {[get_property $pin is_clock]} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin_ns} {
        continue
      }
      incr below
      if {$dry_run} {
        puts [format "macro hold: %s hold %.3f setup %.3f" $name $hold [get_property $pin slack_max]]
        continue
      }
      for {set step 0} {$step < 6} {incr step} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin_ns} {
          break
        }
        # the longer cell adds about 0.5 ns at the slow corner, the shorter 0.25
        set cell [expr {$margin_ns - $hold > 0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set cost [expr {$cell eq "sg13g2_dlygate4sd3_1" ? 0.6 : 0.3}]
        if {$setup - $cost < $setup_floor_ns} {
          puts [format "macro hold: %s stops at hold %.3f, setup %.3f" $name $hold $setup]
          break
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name macro_hold_$added -net_name macro_hold_net_$added
        incr added
      }
      puts [format "macro hold: %s hold %.3f setup %.3f" $name [get_property $pin slack_min] [get_property $pin slack_max]]
    }
  }
  puts "macro hold: $below macro inputs under $margin_ns ns, $added delay cells inserted"
  return $added
}
