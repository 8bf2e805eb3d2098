set block [ord::get_db_block]

# PARTITION PIN SHAPES
# Each instance's M6 supply shapes in die coordinates, per rail.
proc pin_boxes {inst net_name} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M6"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# CUTS OF THE TOP GRID
# Via boxes of the special wires, both single cuts and arrays, as cut centres.
proc cut_centres {net_name cut_layer} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set boxes {}
      if {[$sbox getBlockVia] ne "NULL"} {
        set boxes [[$sbox getBlockVia] getBoxes]
      } elseif {[$sbox getTechVia] ne "NULL"} {
        set boxes [[$sbox getTechVia] getBoxes]
      }
      set via_params ""
      if {[$sbox getBlockVia] ne "NULL" && [[$sbox getBlockVia] hasParams]} {
        set via_params [[$sbox getBlockVia] getViaParams]
      }
      lassign [$sbox getViaXY] vx vy
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $cut_layer} {
          lappend centres [list [expr {$vx + ([$box xMin] + [$box xMax]) / 2}] [expr {$vy + ([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  return $centres
}

set report [open $::env(REPORTS)/2_grid_cuts.tsv w]
puts $report "instance\tnet\tpin_shapes\tV6_on_pins\tV7_over_instance"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach net_name {VDD VSS} {
    set boxes [pin_boxes $inst $net_name]
    set v6 0
    foreach centre [cut_centres $net_name V6] {
      if {[inside {*}$centre $boxes]} {
        incr v6
      }
    }
    set v7 0
    set outline [list [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
    foreach centre [cut_centres $net_name V7] {
      if {[inside {*}$centre $outline]} {
        incr v7
      }
    }
    puts $report [join [list [$inst getName] $net_name [llength $boxes] $v6 $v7] \t]
  }
}
close $report
