read_db $::env(DATABASE)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(GEOMETRY) w]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {$value / $::scale}] }
}

# cut boxes of a via, with the routing layers on either side
proc via_cuts {via} {
  set found {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict incr found [$layer getName]
    }
  }
  return $found
}

foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DATABASE)"
  }

  # straps, rails and their vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict for {cut count} [via_cuts $via] {
        puts $out [join [list via $name $cut {*}[microns $box] $count $bottom $top] \t]
      }

      # the via's own metal on the layers that it joins, where the solver may run a segment
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        set corners [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
        puts $out [join [list viametal $name [$layer getName] {*}[lmap value $corners { format %.4f [expr {$value / $::scale}] }]] \t]
      }
    }
  }

  # block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
      }
    }
  }

  # supply pins of macros and cells, whose metal is their own
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $out [join [list $kind $name [$layer getName] {*}[microns $box] [[$inst getMaster] getName]] \t]
    }
  }
}

close $out
