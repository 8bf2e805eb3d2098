source $::env(FLOW_DIR)/common/floorplan.tcl

# CORNERS
define_corners slow fast
read_layout_views
foreach {scene corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $scene $lib_dir/$macro.lib
  }
  foreach lib [block_views BLOCK_LIBS_$corner] {
    read_liberty -corner $scene $lib
  }
}
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set level [$block getName]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]

proc corner_figures {} {
  set lines {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      set total [format %.1f [sta::total_negative_slack -corner $corner -$kind]]
      lappend lines "$corner [expr {$kind eq "max" ? "setup" : "hold"}] worst $worst ps total $total ps"
    }
  }
  return $lines
}

# GLOBAL ROUTE
# Partitions route on M2 to M6 and the top on M2 to M7, with M1 for pin
# access. The top's reserved M7 tracks are missing from its track grid.
set_level_routing_layers $level
set congestion_file $::env(REPORTS)/5_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# Overflow is summed against the capacity that the layer adjustment leaves,
# and against the whole tracks of each gcell edge. The adjustment is the one
# that set_level_routing_layers gives. An edge of T tracks keeps floor(T x 0.75)
# after it, so the least T that the reported capacity allows is the ceiling of
# capacity / 0.75: with the floor, an edge of capacity 2 counted 2 tracks where
# it has 3, and the check stopped routes that the router found free tracks for
# (GRT-9010, run D7).
set adjustment 0.25
proc overflow {file} {
  set derated 0
  set physical 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage count]} {
        incr derated $count
        set tracks [expr {int(ceil($capacity / (1.0 - $::adjustment) - 1e-6))}]
        incr physical [expr {max(0, $usage - $tracks)}]
      }
    }
    close $channel
  }
  return [list $derated $physical]
}

# REPAIR ON GLOBAL ROUTES
# At the top, hold is repaired ahead of setup as well as after it. The setup repair takes all its moves
# back when it leaves hold worse than it found it, and a hold miss that the design repair left at the
# partitions' pins was enough for that, however much setup it had gained.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
if {$level eq "riu_top"} {
  read_port_hold_sdc $hold_margin
  repair_timing -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
  read_port_hold_sdc 0
}
allow_slvt
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
bar_slvt
read_port_hold_sdc $hold_margin
estimate_parasitics -global_routing
repair_timing -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
read_port_hold_sdc 0
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing

lassign [overflow $congestion_file] global_overflow track_overflow
set report [open $::env(REPORTS)/5_1_grt.rpt w]
puts $report "level $level"
puts $report [format "utilization %.2f %%" [utilization]]
puts $report "global route overflow $global_overflow tracks derated, $track_overflow tracks physical"
puts $report [join [corner_figures] \n]
close $report
write_stage 5_1_grt

# Detailed routing starts only from a global route that fits the tracks and
# nearly meets setup, by default within 5% of the period at the slow corner.
if {$track_overflow > 0} {
  error "global route leaves $track_overflow tracks of overflow"
}
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -50}]
set global_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]
if {$global_setup < $setup_floor} {
  error [format "setup at global route %.1f ps, under %.1f ps" $global_setup $setup_floor]
}

# DETAILED ROUTE
set top_layer [expr {$level eq "riu_top" ? "M7" : "M6"}]
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $rules
allow_slvt
read_port_hold_sdc [expr {$hold_margin / 2.0}]
repair_routed_timing -setup_margin [expr {$setup_margin / 2.0}] -hold_margin [expr {$hold_margin / 2.0}] \
  -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} \
  -route_args [list -bottom_routing_layer M1 -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
bar_slvt
read_port_hold_sdc 0

set cell_utilization [utilization]

# FILL
# Fillers and decaps go into the rows after routing, as in the platform's
# own flow. Each threshold voltage has its own implant, so each gap takes the
# flavour of its neighbours.
filler_placement {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL \
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
proc router_markers {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
set markers [router_markers $::env(REPORTS)/5_route_check_drc.rpt]
set wiring_faults [check_wiring]
write_verilog $::env(RESULTS)/5_route.v
write_stage 5_route

# The database is written first, because extraction drops the router's
# patches from the session.
extract_for_timing $::env(SDC)
write_spef $::env(RESULTS)/5_route.spef
set report [open $::env(REPORTS)/5_route.rpt w]
puts $report "level $level"
puts $report [format "utilization %.2f %% before fill" $cell_utilization]
puts $report "global route overflow $global_overflow tracks derated, $track_overflow tracks physical"
puts $report "router markers $markers, wiring faults $wiring_faults"
puts $report [join [corner_figures] \n]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/5_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/5_route_hold.rpt
