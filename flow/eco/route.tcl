source $::env(FLOW_DIR)/common/floorplan.tcl

# The released layout with the touched nets' new wiring spliced in, timed at both corners.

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
}
read_def $::env(RESULTS)/6_2_spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set level [$block getName]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
set_level_routing_layers $level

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

proc router_markers {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# CHECKS
set channel [open $::env(RESULTS)/6_1_edit.nets]
set touched [split [string trim [read $channel]] \n]
close $channel
set markers [router_markers $::env(REPORTS)/6_final_drc.rpt]
set wiring_faults [check_wiring]
write_verilog $::env(RESULTS)/6_final.v
write_stage 6_final

# The database is written first, because extraction drops the router's patches from the session.
extract_parasitics -ext_model_file $rules -for_timing
write_spef $::env(RESULTS)/6_final.spef
set report [open $::env(REPORTS)/6_2_route.rpt w]
puts $report "level $level"
puts $report "nets routed again [llength $touched]"
puts $report "router markers $markers, wiring faults $wiring_faults"
puts $report [join [corner_figures] \n]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/6_final_hold.rpt
set eco_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == input"]
report_checks -path_delay max -corner slow -through $eco_pins -group_path_count 10 -digits 1 \
  > $::env(REPORTS)/6_final_eco_setup.rpt
report_checks -path_delay min -corner fast -through $eco_pins -group_path_count 10 -digits 1 \
  > $::env(REPORTS)/6_final_eco_hold.rpt
