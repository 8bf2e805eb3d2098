source $::env(FLOW_DIR)/common/floorplan.tcl

# SCRATCH LAYOUT
# The router reworks the pin access and wiring of any net near the nets that it routes. To keep every other
# net exactly as released, this session holds each of them as a special net, with its wires and vias as
# special shapes, so that the router sees them as fixed. Only the touched nets' wiring leaves the session.
read_layout_views
read_def $::env(RESULTS)/6_1_edit.def
set block [ord::get_db_block]
set_level_routing_layers [$block getName]

set channel [open $::env(RESULTS)/6_1_edit.nets]
set touched [split [string trim [read $channel]] \n]
close $channel

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[lsearch -exact $touched [$net getName]] >= 0} {
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] \
        [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held, nets to route [llength $touched]"

# ROUTING
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS)/6_2_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
write_def $::env(RESULTS)/6_2_touched.def
