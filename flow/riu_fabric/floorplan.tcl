source $::env(FLOW_DIR)/common/floorplan.tcl
read_netlist riu_fabric

# OUTLINE
# The outline of the RTL freeze, 30.996 x 246.240 um, which every release keeps so that the top's
# floorplan and the chip's view of the fabric stay as they are. The column of eight buffer macros set
# the height, which leaves the top a corridor below the fabric for the test, clock and reset ports, and
# the width gave 52% of cells, taps and macros over the core. The endcaps at both ends of each of the
# many short rows take about a point of it.
set core_margin 1.08
set die_width 30.996
set die_height 246.240
set stack_gap [snap $macro_halo 0.432]

set buffer_macros [macros_of fakeregfile_64x64]
if {[llength $buffer_macros] != 8} {
  error "expected eight fakeregfile_64x64"
}
set buffer_master [[lindex $buffer_macros 0] getMaster]
set buffer_height [microns [$buffer_master getHeight]]
set stack_pitch [snap [expr {$buffer_height + $stack_gap}] 2.160]
set column_height [expr {7 * $stack_pitch + $buffer_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_partition_tracks

# MACRO COLUMN
# The column stands at the west edge with its pins turned east to the logic.
# Ingress buffers take the north half next to the link inputs, egress buffers
# the south half next to the link outputs.
set core [[ord::get_db_block] getCoreArea]
set column_x [expr {[microns [$core xMin]] + $macro_halo}]
set y [snap [expr {[microns [$core yMax]] - $macro_halo - $column_height}] 2.160]
set order {}
foreach pattern {*egress* *ingress*} {
  foreach macro $buffer_macros {
    if {[string match $pattern [$macro getName]]} {
      lappend order $macro
    }
  }
}
if {[llength $order] != 8} {
  error "expected four ingress and four egress buffers"
}
foreach macro $order {
  place_macro_at $macro $column_x $y MY
  set y [expr {$y + $stack_pitch}]
}

# KEEP-OUTS
set boxes [lsort -real -index 1 [lmap macro $buffer_macros {macro_box $macro}]]
for {set i 0} {$i < 7} {incr i} {
  set lower [lindex $boxes $i]
  set upper [lindex $boxes [expr {$i + 1}]]
  create_blockage -region [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}
insert_taps

# PINS
# The link faces the die's west edge and every partition port faces the top logic on the east edge, with
# scan and test at the south end, next to the corridor that brings the test ports in. Each pin stands
# where release 1.1 put it, so that the top's floorplan and the chip's view of the fabric stay as they were.
place_pins_from_table $::env(FLOW_DIR)/riu_fabric/pins.tsv

# POWER GRID
# The column of eight register files draws its current over a strip only 31 um wide, and with the
# bank's straps the drop at the north end of the column reached 0.55% against 0.4%. The straps here
# are about twice as wide, at widths that the technology's width tables allow.
make_partition_grid 0.216 0.544

report_floorplan riu_fabric
write_stage 2_1_floorplan
