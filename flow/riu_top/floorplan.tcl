source $::env(FLOW_DIR)/common/floorplan.tcl
read_netlist riu_top
set block [ord::get_db_block]

# PARTITIONS
proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set banks [instances_of riu_bank]
set fabric [instances_of riu_fabric]
if {[llength $banks] != 4 || [llength $fabric] != 1} {
  error "expected four riu_bank and one riu_fabric"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set fabric_master [$fabric getMaster]
set fabric_width [microns [$fabric_master getWidth]]
set fabric_height [microns [$fabric_master getHeight]]

# COUNTED NETS
# A spine net joins a bank pin to the top logic, the fabric or a port other
# than a cache port. Clock and tie nets are left out, since the clock gets its
# own tree and tie cells sit at the bank pins.
proc is_spine_net {net} {
  set banks 0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 0
    }
    if {[$master getName] eq "riu_bank"} {
      incr banks
    } else {
      incr others
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return 0
    }
    if {![string match cache* [$bterm getName]]} {
      incr others
    }
  }
  return [expr {$banks > 0 && $others > 0}]
}

set spine_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [is_spine_net $net]} {
    incr spine_nets
  }
}
set corridor_ports [ports_matching {clk rst_n scan_* test_mode bist_*}]
set corridor_nets [llength $corridor_ports]

# SPINE AND CORRIDOR
# M4 and M6 give about 20 usable tracks per micron together once the grid and
# the cells' pins are taken off, and each count gets 30% of margin.
set tracks_per_um 20.0
set route_margin 1.3
set spine_height [snap [expr {$route_margin * $spine_nets / $tracks_per_um}] 2.160]
set corridor_height [snap [expr {$route_margin * $corridor_nets / $tracks_per_um}] 2.160]

# OUTLINE
# Partitions stand off the die edge by the core margin, and the two banks of a
# row leave a plain channel between them. The die is 1.6 times as wide as it
# is tall, and the west column takes what the banks leave.
set die_margin 4.32
set bank_gap 8.64
set die_height [expr {2 * $die_margin + 2 * $bank_height + $spine_height}]
set fabric_need [expr {2 * $die_margin + $fabric_height + $corridor_height}]
if {$fabric_need > $die_height} {
  error [format "fabric %.1f um and corridor %.1f um need a die of %.1f um, the banks and spine %.1f um" \
    $fabric_height $corridor_height $fabric_need $die_height]
}
set die_width [snap [expr {1.6 * $die_height}] 0.432]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# RESERVED M7 TRACKS
# The chip routes its own buses on every third M7 track across the outline,
# counted from the die origin, so the M7 track grid keeps only the other two.
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_x [$m7_grid getGridX]
set m7_y [$m7_grid getGridY]
set m7_origin [lindex $m7_x 0]
set m7_pitch [expr {[lindex $m7_x 1] - $m7_origin}]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
foreach free {1 2} {
  set count [expr {([llength $m7_x] - 1 - $free) / 3 + 1}]
  $m7_grid addGridPatternX [expr {$m7_origin + $free * $m7_pitch}] $count [expr {3 * $m7_pitch}]
}
$m7_grid addGridPatternY [lindex $m7_y 0] [llength $m7_y] [expr {[lindex $m7_y 1] - [lindex $m7_y 0]}]
set_level_routing_layers riu_top

# PARTITION PLACEMENT
# Banks 0 and 1 stand north in R0, banks 2 and 3 south mirrored about the x
# axis, so that every bank has its spine edge on the spine. The fabric stands
# at the north end of the west edge above the corridor, on a step of 0.192 um
# that puts its M4 and M6 pins on the top's tracks.
set spine_y [expr {$die_margin + $bank_height}]
set east_x [expr {$die_width - $die_margin - $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
set north_y [expr {$spine_y + $spine_height}]
proc bank_number {bank} {
  regexp {(\d+)$} [$bank getName] -> number
  return $number
}

foreach bank $banks {
  set number [bank_number $bank]
  set x [expr {$number % 2 ? $east_x : $west_x}]
  set y [expr {$number < 2 ? $north_y : $die_margin}]
  set orientation [expr {$number < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}
set fabric_y [snap_down [expr {$die_height - $die_margin - $fabric_height}] 0.192]
place_macro -macro_name [$fabric getName] -location [list $die_margin $fabric_y] -orientation R0 -exact
$fabric setPlacementStatus FIRM
set column_width [expr {$west_x - $die_margin - $fabric_width}]
if {$column_width < 20} {
  error [format "the top logic column is %.1f um wide" $column_width]
}

# KEEP-OUTS
# The plain channels between the banks of a row are kept free of logic by
# soft blockages, which leave their rows and taps legal. A band along each
# bank's spine edge stays free as well, so that the spine's wires can turn
# into the bank pins past the stations.
foreach y [list $north_y $die_margin] {
  create_blockage -region [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]] -soft
}
set pin_band 4.32
create_blockage -region [list $west_x [expr {$north_y - $pin_band}] [expr {$east_x + $bank_width}] $north_y] -soft
create_blockage -region [list $west_x $spine_y [expr {$east_x + $bank_width}] [expr {$spine_y + $pin_band}]] -soft
insert_taps

# PINS
# The link pins stand beside the fabric and the test, clock and reset pins in
# the corridor below it, on the west edge. Each cache port stands over its own
# bank, and the east edge has no pins.
set corridor_top [expr {$die_margin + $corridor_height}]
set fabric_top [expr {$fabric_y + $fabric_height}]
proc edge_stretch {ports edge begin end} {
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
edge_stretch $corridor_ports left $die_margin $corridor_top
edge_stretch [ports_matching {fab_*}] left $fabric_y $fabric_top
foreach bank $banks {
  set number [bank_number $bank]
  set box [$bank getBBox]
  set edge [expr {$number < 2 ? "top" : "bottom"}]
  edge_stretch [ports_matching [list cache${number}_*]] $edge [microns [$box xMin]] [microns [$box xMax]]
}
foreach bus {fab_in_flit fab_out_flit scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_matching [list ${bus}*]]
}
foreach number {0 1 2 3} {
  foreach channel {req rsp} {
    set_io_pin_constraint -group -order -pin_names [ports_matching [list cache${number}_${channel}_*]]
  }
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2

# POWER GRID
source $::env(FLOW_DIR)/riu_top/grid.tcl

report_floorplan riu_top
set report [open $::env(REPORTS)/2_floorplan.rpt a]
puts $report [format "spine %.2f um for %d nets" $spine_height $spine_nets]
puts $report [format "corridor %.2f um for %d ports" $corridor_height $corridor_nets]
puts $report [format "top logic column %.2f um" $column_width]
puts $report [format "bank channel %.2f um" $bank_gap]
close $report
write_stage 2_1_floorplan
