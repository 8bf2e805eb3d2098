# SHARED FLOORPLAN STEPS
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc read_netlist {top} {
  read_layout_views
  read_timing_views
  read_verilog $::env(NETLIST)
  link_design $top
  read_sdc $::env(SDC)
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells are counted at the size of their scan twin, since every flop
# is swapped right after the floorplan and the outline must hold the swapped netlist.
proc netlist_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
      set twin [scan_twin $master]
      if {$twin ne ""} {
        set master $twin
      }
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  return [list $cell_area $macro_area]
}

proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# A macro's origin steps by 0.432 um in x, on the sites and the M3 and M5
# tracks, and by 2.16 um in y, so that its M4 pins sit on tracks and the halo
# cuts whole rows.
proc place_macro_at {inst x y orientation} {
  set x [snap $x 0.432]
  set y [snap $y 2.160]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# TRACKS AND LAYERS
# Partitions route up to M6, and the top up to M7.
proc set_level_routing_layers {level} {
  set top_layer [expr {$level eq "riu_top" ? "M7" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}

proc make_partition_tracks {} {
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set_level_routing_layers [[ord::get_db_block] getName]
}

# ROWS, TAPS AND KEEP-OUTS
set macro_halo 2.0
set tap_distance 25

proc insert_taps {} {
  global macro_halo tap_distance
  tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [expr {100.0 * $used / $core_area}]
}

# PARTITION POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on M6. The
# macros' M4 supply bars join the M5 straps that cross them. The strap widths
# are set by level.
proc make_partition_grid {{m5_width 0.12} {m6_width 0.288}} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.50 -extend_to_core_ring
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_core_ring
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -macro -cells $::macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $::macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
  pdngen

  # The cut onto a register file's supply bar carries an M4 plate as tall as
  # the bar, 0.096 um, an even multiple of the least M4 width, which the rules
  # forbid; the macro has no layout of its own to merge with. Such a via is
  # drawn again with a plate one least width shorter, 0.072 um, which still
  # encloses its cut by 24 nm above and below, and every use of it moves to
  # the new one. A plate of the least width with three small cuts took the
  # fabric's drop from 0.35% to 0.41%.
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m4_width [$m4 getWidth]
  set thin [dict create]
  foreach via [$block getVias] {
    set plates {}
    foreach box [$via getBoxes] {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {[$box getTechLayer] eq $m4 && $height > $m4_width && $height % (2 * $m4_width) == 0} {
        lappend plates $box
      }
    }
    if {[llength $plates] == 0} {
      continue
    }
    set new [odb::dbVia_create $block [$via getName]_thin]
    foreach box [$via getBoxes] {
      set low [$box yMin]
      set high [$box yMax]
      if {$box in $plates} {
        set low [expr {$low + $m4_width / 2}]
        set high [expr {$high - $m4_width / 2}]
      }
      odb::dbBox_create $new [$box getTechLayer] [$box xMin] $low [$box xMax] $high
    }
    dict set thin $via $new
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![dict exists $thin [$sbox getBlockVia]]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        set new [dict get $thin [$sbox getBlockVia]]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $new $x $y $shape
        incr moved
      }
    }
  }
  puts "$moved supply vias redrawn with a shorter M4 plate"
}

# PINS
# Each interface gets its stretch of an edge, given as fractions of the edge
# from its west or south end, and keeps its buses together in bit order.
proc pin_stretch {ports edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "top" || $edge eq "bottom"} {
    set origin [microns [$die xMin]]
    set length [microns [$die dx]]
  } else {
    set origin [microns [$die yMin]]
    set length [microns [$die dy]]
  }
  set begin [format %.3f [expr {$origin + $from * $length}]]
  set end [format %.3f [expr {$origin + $to * $length}]]
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}

# Signal pins from a table of scripts/pin_table.py, in microns as the abstract gives them. The supply
# pins come from the power grid.
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set placed {}
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "macro"} {
      set die [$block getDieArea]
      lassign $fields - - width height
      if {[$die dx] != round($width * $units) || [$die dy] != round($height * $units)} {
        error "pin table: the die is [microns [$die dx]] x [microns [$die dy]] um, the table's $width x $height um"
      }
    }
    if {[lindex $fields 0] ne "pin" || [lindex $fields 2] eq "INOUT"} {
      continue
    }
    lassign $fields - name direction layer_name lx ly ux uy
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin table: no port $name or no layer $layer_name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}[lmap value [list $lx $ly $ux $uy] {expr {round($value * $units)}}]
    $pin setPlacementStatus PLACED
    lappend placed $name
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pin table: port [$bterm getName] has no pin"
    }
  }
  puts "pins placed from the table: [llength [lsort -unique $placed]]"
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc report_floorplan {level} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set report [open $::env(REPORTS)/2_floorplan.rpt w]
  puts $report [format "level %s" $level]
  puts $report [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $report [format "core %.3f %.3f %.3f %.3f um" [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]
  puts $report [format "utilization %.2f %%" [utilization]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $report [format "macro %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [macro_box $inst]]
    }
  }
  close $report
}
