source $::env(FLOW_DIR)/common/floorplan.tcl
read_netlist riu_bank

# OUTLINE
# The outline of the RTL freeze, 158.544 x 123.120 um, which every release keeps so that the top's
# floorplan and the chip's view of the bank stay as they are. It was sized for cells, taps and macros
# to fill 54% of the core at 1.3 times as wide as tall, and its width steps by 0.432 um, so that every
# copy of the bank keeps its M5 pins on the top's tracks. The margin to the die edge leaves room for
# the pins.
set core_margin 1.08
set die_width 158.544
set die_height 123.120
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_partition_tracks

# MACRO ROW
# The four data arrays stand in two pairs whose pin edges face a shared
# channel, and the tag array heads the row with its pins toward the logic.
# A channel holds about five hold buffers for each macro input at a fifth of
# its area, between the halos of its two macros. At a quarter the global route
# overflowed at the south end of the channel nearest the logic.
set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of fakeram7_256x34]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 1} {
  error "expected four fakeram_256x128 and one fakeram7_256x34"
}
set data_master [[lindex $data_macros 0] getMaster]
set tag_master [[lindex $tag_macros 0] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set tag_width [microns [$tag_master getWidth]]

set inputs_per_macro 0
foreach mterm [$data_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
    incr inputs_per_macro
  }
}
set hold_buffer_area [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
set hold_width [expr {2 * $inputs_per_macro * 5 * $hold_buffer_area / (0.2 * $data_height)}]
set channel [snap [expr {$hold_width + 2 * $macro_halo}] 0.432]
set back_gap [snap $macro_halo 0.432]

set core [[ord::get_db_block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_width [expr {$tag_width + 4 * $data_width + 2 * $channel + 3 * $back_gap}]
set row_x [snap [expr {$core_ux - $macro_halo - $row_width}] 0.432]
set row_y [snap [expr {$core_ly + ($core_uy - $core_ly - $data_height) / 2}] 2.160]

set x $row_x
place_macro_at [lindex $tag_macros 0] $x $row_y R0
set x [expr {$x + $tag_width + $back_gap}]
foreach {west east} $data_macros {
  lassign [place_macro_at $west $x $row_y MY] west_x
  set x [expr {$west_x + $data_width + $channel}]
  lassign [place_macro_at $east $x $row_y R0] east_x
  set x [expr {$east_x + $data_width + $back_gap}]
}

# KEEP-OUTS
# Hard blockages fill the gaps between macro backs. The channels and a short
# stretch beyond each of their mouths get soft blockages, which keep the global
# placer out and leave room for the channel's wires and for the hold buffers
# that repair puts next to the pins.
set mouth 5.0
set macros [concat $tag_macros $data_macros]
set boxes [lmap macro $macros {macro_box $macro}]
set boxes [lsort -real -index 0 $boxes]
for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
  set left [lindex $boxes $i]
  set right [lindex $boxes [expr {$i + 1}]]
  set gap_lx [lindex $left 2]
  set gap_ux [lindex $right 0]
  set gap_ly [expr {max([lindex $left 1], [lindex $right 1])}]
  set gap_uy [expr {min([lindex $left 3], [lindex $right 3])}]
  if {$gap_ux - $gap_lx > 2 * $macro_halo + 0.5} {
    create_blockage -region [list $gap_lx $gap_ly $gap_ux $gap_uy] -soft
    create_blockage -region [list $gap_lx [expr {$gap_ly - $mouth}] $gap_ux $gap_ly] -soft
    create_blockage -region [list $gap_lx $gap_uy $gap_ux [expr {$gap_uy + $mouth}]] -soft
  } else {
    create_blockage -region [list $gap_lx $gap_ly $gap_ux $gap_uy]
  }
}
insert_taps

# PINS
# Cache ports on the north edge. Everything else faces the spine on the south
# edge, with scan and test toward the west corner and the clock at the centre.
set pin_layer M5
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
pin_stretch [ports_matching {cache_req_* cache_rsp_*}] top 0.05 0.95
pin_stretch [ports_matching {scan_* test_mode}] bottom 0.01 0.12
pin_stretch [ports_matching {mbist_* rst_n bank_index*}] bottom 0.12 0.20
pin_stretch [ports_matching {req0_* req1_* req_credit}] bottom 0.20 0.49
pin_stretch [ports_matching {rsp_*}] bottom 0.51 0.66
pin_stretch [ports_matching {release_* cache_error}] bottom 0.66 0.80
foreach bus {req0_ req1_ rsp_ cache_req_ cache_rsp_ release_in_ scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_matching [list ${bus}*]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

# POWER GRID
make_partition_grid

report_floorplan riu_bank
write_stage 2_1_floorplan
