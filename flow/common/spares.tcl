# SPARE GROUPS
# Every group holds the cells below and one tie cell, which holds all their inputs low. The kit has
# no 2:1 mux with a layout, so AO22 serves as the mux, with one of the group's inverters on the select.
set spare_kinds {
  inv  INVx1_ASAP7_75t_R   3
  nand NAND2x1_ASAP7_75t_R 2
  nor  NOR2x1_ASAP7_75t_R  2
  mux  AO22x1_ASAP7_75t_R  2
  buf  BUFx2_ASAP7_75t_R   2
  flop SDFHx1_ASAP7_75t_R  2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.01
set spare_width 2.2
set spare_margin 1.0

proc spare_group_size {} {
  set size 1
  foreach {kind master count} $::spare_kinds {
    incr size $count
  }
  return $size
}

proc box_union {boxes} {
  lassign [lindex $boxes 0] lx ly ux uy
  foreach box $boxes {
    set lx [expr {min($lx, [lindex $box 0])}]
    set ly [expr {min($ly, [lindex $box 1])}]
    set ux [expr {max($ux, [lindex $box 2])}]
    set uy [expr {max($uy, [lindex $box 3])}]
  }
  return [list $lx $ly $ux $uy]
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# A cluster centred on a free point clears every macro halo and placement blockage.
proc spare_free_points {region keep_outs} {
  global spare_width spare_margin row_height
  set half_x [expr {$spare_width / 2 + $spare_margin}]
  set half_y [expr {1.5 * $row_height + $spare_margin}]
  lassign $region lx ly ux uy
  set points {}
  for {set x [expr {$lx + $half_x}]} {$x <= $ux - $half_x} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$ly + $half_y}]} {$y <= $uy - $half_y} {set y [expr {$y + 1.0}]} {
      set box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
      set free 1
      foreach keep_out $keep_outs {
        if {[boxes_overlap $box $keep_out]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Centres on a lattice over the free points of a region, each moved to the nearest free point.
proc spare_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $ux - $lx)}]
  set height [expr {max(1.0, $uy - $ly)}]
  set columns [expr {min($count, max(1, round(sqrt($count * $width / $height))))}]
  set rows [expr {($count + $columns - 1) / $columns}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {$row < $rows - 1 ? $columns : $count - $columns * ($rows - 1)}]
    set y [expr {$ly + ($row + 0.5) * $height / $rows}]
    for {set column 0} {$column < $in_row} {incr column} {
      set x [expr {$lx + ($column + 0.5) * $width / $in_row}]
      set best ""
      set best_distance 1e30
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      lappend centres $best
    }
  }
  return $centres
}

# LOGIC AREAS
# The bank's logic lies west of its macro row and in the strips above and below it, the fabric's
# east of its buffer column. The top's spares go to the logic column and to the corridor below the
# fabric, and none to the spine between the banks.
set spare_block [ord::get_db_block]
set spare_level [$spare_block getName]
set core [$spare_block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_lx core_ly core_ux core_uy

set keep_outs {}
set macro_boxes {}
set bank_boxes {}
set fabric_box {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [macro_box $inst]
  lappend macro_boxes $box
  lassign $box lx ly ux uy
  lappend keep_outs [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] \
    [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  switch [[$inst getMaster] getName] {
    riu_bank {lappend bank_boxes $box}
    riu_fabric {set fabric_box $box}
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

switch $spare_level {
  riu_bank {
    lassign [box_union $macro_boxes] row_lx row_ly row_ux row_uy
    set spare_regions [list \
      west [list $core_lx $core_ly $row_lx $core_uy] \
      north [list $row_lx $row_uy $core_ux $core_uy] \
      south [list $row_lx $core_ly $core_ux $row_ly]]
  }
  riu_fabric {
    set column_ux [lindex [box_union $macro_boxes] 2]
    set spare_regions [list logic [list $column_ux $core_ly $core_ux $core_uy]]
  }
  riu_top {
    set banks_lx [lindex [box_union $bank_boxes] 0]
    lassign $fabric_box fabric_lx fabric_ly fabric_ux fabric_uy
    set spare_regions [list \
      column [list $fabric_ux $core_ly $banks_lx $core_uy] \
      corridor [list $core_lx $core_ly $fabric_ux $fabric_ly]]
  }
  default {
    error "no logic areas for spare cells of $spare_level"
  }
}

# GROUP COUNT
# At least one percent of the cells that synthesis gave the level, without the buffers of repair,
# shared out by free area with at least one group in each area.
set channel [open $::env(NETLIST)]
set synth_cells [regexp -all -line {^\s*\w+_ASAP7_75t_(?:R|L|SL)\s+\S+\s*\(} [read $channel]]
close $channel
set group_total [expr {max([llength $spare_regions] / 2, int(ceil($spare_share * $synth_cells / [spare_group_size])))}]

set free_points [dict create]
set free_total 0
foreach {name region} $spare_regions {
  set points [spare_free_points $region $keep_outs]
  if {[llength $points] == 0} {
    error "no room for a spare group in the $name area of $spare_level"
  }
  dict set free_points $name $points
  incr free_total [llength $points]
}
set group_counts [dict create]
set assigned 0
foreach {name region} $spare_regions {
  set exact [expr {double($group_total) * [llength [dict get $free_points $name]] / $free_total}]
  dict set group_counts $name [expr {max(1, int($exact))}]
  incr assigned [dict get $group_counts $name]
}
while {$assigned < $group_total} {
  set best ""
  set best_rest -1e30
  foreach {name region} $spare_regions {
    set exact [expr {double($group_total) * [llength [dict get $free_points $name]] / $free_total}]
    set rest [expr {$exact - [dict get $group_counts $name]}]
    if {$rest > $best_rest} {
      set best $name
      set best_rest $rest
    }
  }
  dict incr group_counts $best
  incr assigned
}

# CLUSTERS
# A group's cells are set side by side in three rows around its centre, and detailed placement
# then makes them legal next to it.
set clock_port [$spare_block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clock net for the spare flops of $spare_level"
}
set clock_net [$clock_port getNet]
set units [$spare_block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $units)}]
set row_dbu [expr {round($row_height * $units)}]
set core_x [$core xMin]
set core_y [$core yMin]

set spare_groups {}
set untouched {}
foreach {name region} $spare_regions {
  set index 0
  foreach centre [spare_centres [dict get $free_points $name] [dict get $group_counts $name]] {
    set group $name$index
    incr index
    lassign $centre x y
    set start_x [expr {$core_x + int(($x - $spare_width / 2) * $units - $core_x) / $site_dbu * $site_dbu}]
    set start_y [expr {$core_y + int(($y - 1.5 * $row_height) * $units - $core_y) / $row_dbu * $row_dbu}]
    set tie [odb::dbInst_create $spare_block [[ord::get_db] findMaster $spare_tie] spare_${group}_tie]
    set tie_net [odb::dbNet_create $spare_block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    lappend untouched [$tie getName]
    set cells [list $tie]

    foreach {kind master count} $spare_kinds {
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] spare_${group}_$kind$number]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "flop"} {
          lappend untouched [$inst getName]
        }
        lappend cells $inst
      }
    }

    set place_x $start_x
    set place_y $start_y
    foreach inst $cells {
      if {$place_x - $start_x >= $spare_width * $units} {
        set place_x $start_x
        incr place_y $row_dbu
      }
      $inst setOrient [expr {(($place_y - $core_y) / $row_dbu) % 2 ? "MX" : "R0"}]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      incr place_x [[$inst getMaster] getWidth]
    }
    lappend spare_groups [list $group $x $y]
  }
}
global_connect

# The combinational spares and their tie cells keep out of repair. The flops stay free, since the
# tree builder stops at a dont_touch flop and would leave them unclocked. Repair warns about every
# tie cell at each stage, since it would give each tied pin a tie cell of its own, and leaves them.
set_dont_touch [get_cells $untouched]
puts [format "spare cells: %d groups of %d cells" [llength $spare_groups] [spare_group_size]]

# REPORT
# The groups as detailed placement leaves them, with the box around each group's cells.
proc report_spares {file} {
  set block [ord::get_db_block]
  set boxes [dict create]
  set flops 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+\d+)_} [$inst getName] -> group]} {
      continue
    }
    incr cells
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
    dict lappend boxes $group [macro_box $inst]
  }
  set summary [format "spare cells %d in %d groups, %d flops, %.2f %% of %d synthesized cells" \
    $cells [llength $::spare_groups] $flops [expr {100.0 * $cells / $::synth_cells}] $::synth_cells]
  set report [open $file w]
  puts $report "level [$block getName]"
  puts $report $summary
  foreach entry $::spare_groups {
    lassign $entry group x y
    lassign [box_union [dict get $boxes $group]] lx ly ux uy
    puts $report [format "group %-10s %2d cells centre %.2f %.2f box %.2f %.2f %.2f %.2f um" $group \
      [llength [dict get $boxes $group]] $x $y $lx $ly $ux $uy]
  }
  close $report
  return $summary
}
