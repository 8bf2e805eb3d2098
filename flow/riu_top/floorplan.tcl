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
set spine_need [snap [expr {$route_margin * $spine_nets / $tracks_per_um}] 2.160]
set corridor_height [snap [expr {$route_margin * $corridor_nets / $tracks_per_um}] 2.160]

# PORT STRIPS
# Each port has a buffer in a strip of rows between the die edge and the
# partition pin that it meets. The rows start two rows in from the die edge,
# which leaves the port pins room to turn into the strip, and end at the macro
# halo, where the taps cut them. Over a bank the buffers of its cache pins
# share the rows, each across its own pin, and beside the fabric a row holds
# the buffers of the link pins that it spans. A spare row, and a spare buffer
# in each row, leave room for the taps.
set port_buffer_cell BUFx3_ASAP7_75t_L
set buffer_width [microns [[[ord::get_db] findMaster $port_buffer_cell] getWidth]]
set core_margin [expr {2 * $row_height}]

proc pin_centres {master pattern axis} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$axis eq "x"} {
      lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lsort -real $centres]
}

set cache_x [pin_centres $bank_master cache_* x]
set cache_span [expr {[lindex $cache_x end] - [lindex $cache_x 0]}]
set strip_rows [expr {int(ceil([llength $cache_x] * $buffer_width / $cache_span)) + 1}]
set strip_height [snap [expr {$core_margin + $strip_rows * $row_height + $macro_halo}] 2.160]

set link_y [pin_centres $fabric_master fab_* y]
set link_per_row 0
foreach low $link_y {
  set count 0
  foreach y $link_y {
    if {$y >= $low && $y < $low + $row_height} {
      incr count
    }
  }
  set link_per_row [expr {max($link_per_row, $count)}]
}
set strip_width [snap [expr {$core_margin + ($link_per_row + 1) * $buffer_width + $macro_halo}] 0.432]

# OUTLINE
# Partitions stand off the north, south and west edges by their port strips,
# and off the east edge, which has no pins, by a fixed margin. The two banks
# of a row leave a plain channel between them. The outline was fixed at RTL
# freeze, 1.6 times as wide as it is tall. The spine takes what the strips and
# the bank rows leave, and the west column what the banks leave.
set east_margin 4.32
set bank_gap 8.64
set die_width 504.576
set die_height 315.36
set spine_height [expr {$die_height - 2 * $strip_height - 2 * $bank_height}]
if {$spine_height < $spine_need} {
  error [format "the spine has %.2f um, its %d nets need %.2f um" $spine_height $spine_nets $spine_need]
}
set fabric_need [expr {2 * $strip_height + $fabric_height + $corridor_height}]
if {$fabric_need > $die_height} {
  error [format "fabric %.1f um and corridor %.1f um need a die of %.1f um, the banks and spine %.1f um" \
    $fabric_height $corridor_height $fabric_need $die_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $east_margin}] [expr {$die_height - $core_margin}]]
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
set spine_y [expr {$strip_height + $bank_height}]
set east_x [expr {$die_width - $east_margin - $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
set north_y [expr {$spine_y + $spine_height}]
proc bank_number {bank} {
  regexp {(\d+)$} [$bank getName] -> number
  return $number
}

foreach bank $banks {
  set number [bank_number $bank]
  set x [expr {$number % 2 ? $east_x : $west_x}]
  set y [expr {$number < 2 ? $north_y : $strip_height}]
  set orientation [expr {$number < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}
set fabric_y [snap_down [expr {$die_height - $strip_height - $fabric_height}] 0.192]
place_macro -macro_name [$fabric getName] -location [list $strip_width $fabric_y] -orientation R0 -exact
$fabric setPlacementStatus FIRM
set column_width [expr {$west_x - $strip_width - $fabric_width}]
if {$column_width < 20} {
  error [format "the top logic column is %.1f um wide" $column_width]
}

# KEEP-OUTS
# The plain channels between the banks of a row are kept free of logic by
# soft blockages, which leave their rows and taps legal. A band along each
# bank's spine edge stays free as well, so that the spine's wires can turn
# into the bank pins past the stations. The port strips over the banks and
# beside the fabric are kept for the port buffers in the same way.
foreach y [list $north_y $strip_height] {
  create_blockage -region [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]] -soft
}
set pin_band 4.32
create_blockage -region [list $west_x [expr {$north_y - $pin_band}] [expr {$east_x + $bank_width}] $north_y] -soft
create_blockage -region [list $west_x $spine_y [expr {$east_x + $bank_width}] [expr {$spine_y + $pin_band}]] -soft
set fabric_top [expr {$fabric_y + $fabric_height}]
create_blockage -region [list $west_x [expr {$north_y + $bank_height}] [expr {$east_x + $bank_width}] \
  [expr {$die_height - $core_margin}]] -soft
create_blockage -region [list $west_x $core_margin [expr {$east_x + $bank_width}] $strip_height] -soft
create_blockage -region [list $core_margin $fabric_y $strip_width $fabric_top] -soft
insert_taps

# PINS
# Each cache and link port stands on the track and layer of the partition pin
# that it meets, so that the port, its buffer and the pin line up across the
# strip. The test, clock and reset pins share the corridor below the fabric on
# the west edge, and the east edge has no pins.
proc partition_pin {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "port $port meets no partition pin"
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

foreach port [ports_matching {cache* fab_*}] {
  set iterm [partition_pin $port]
  set box [$iterm getBBox]
  set width [microns [$box dx]]
  set height [microns [$box dy]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match fab_* $port]} {
    set x [expr {$width / 2}]
  } elseif {[bank_number [$iterm getInst]] < 2} {
    set y [expr {$die_height - $height / 2}]
  } else {
    set y [expr {$height / 2}]
  }
  place_pin -pin_name $port -layer [pin_layer $iterm] -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}

set corridor_top [expr {$strip_height + $corridor_height}]
set_io_pin_constraint -pin_names $corridor_ports -region [format "left:%.3f-%.3f" $strip_height $corridor_top]
foreach bus {scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_matching [list ${bus}*]]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2

# PORT BUFFERS
source $::env(FLOW_DIR)/riu_top/port_buffers.tcl

# POWER GRID
source $::env(FLOW_DIR)/riu_top/grid.tcl

report_floorplan riu_top
set report [open $::env(REPORTS)/2_floorplan.rpt a]
puts $report [format "spine %.2f um for %d nets, which need %.2f um" $spine_height $spine_nets $spine_need]
puts $report [format "corridor %.2f um for %d ports" $corridor_height $corridor_nets]
puts $report [format "top logic column %.2f um" $column_width]
puts $report [format "bank channel %.2f um" $bank_gap]
puts $report [format "port strips %.2f um north and south for %d rows, %.2f um west for %d buffers a row" \
  $strip_height $strip_rows $strip_width [expr {$link_per_row + 1}]]
puts $report [format "port buffers %d %s" $port_buffer_count $port_buffer_cell]
close $report
write_stage 2_1_floorplan
