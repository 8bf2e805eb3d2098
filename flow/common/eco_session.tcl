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
read_db $::env(RESULTS)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set level [$block getName]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
set_level_routing_layers $level
set top_layer [expr {$level eq "riu_top" ? "M7" : "M6"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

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

proc worst_slack {kind} {
  set worst 1e30
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay $kind -corner $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc router_markers {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Signal nets with two or more pins and no wire. A trial that leaves more of them than before is taken
# back: the router's check and check_wiring pass a net that was never routed (a mending buffer's net on
# run D8).
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Ports that meet logic with no buffer between: an input whose net reaches a cell other than a buffer or
# a delay cell, or an output driven by one. The placement stage's setup repair took out the buffer of the bank's mbist_run
# (run S11's first sign-off), which sign-off's electrical check does not allow.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

# Each net's pins and the places of their cells, to find what an edit touched.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# TRIM ROUND
# The edits of the top's trim table as one trial. The router's own session for small edits places the cells
# that changed and routes the nets that changed, clock nets too: rounds that destroy the wires of changed nets
# and route them again left the clock nets of a resized delay cell without wires (run T12). The trial is kept
# only if it adds no router marker and no net without wire, and loses no more than 1 ps of setup or hold.
proc trim_round {edits} {
  global block top_layer setup_margin report
  set setup_before [worst_slack max]
  set hold_before [worst_slack min]
  set markers_before [router_markers $::env(REPORTS)/6_eco_drc_before.rpt]
  set unrouted_before [unrouted_nets]
  begin_trial
  follow_edits
  foreach {cell from to} $edits {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: the trim table names $cell, which the layout does not hold"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $from} {
      error "eco: $cell is $master, not $from as the trim table has it"
    }
    # A port buffer is dont_touch against the repairs, and only its threshold voltage changes here.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $cell] $to
    $inst setDoNotTouch $kept
    puts $report "trim $cell from $from to $to"
  }
  set result [follow_edits -detailed -route_args [list -bottom_routing_layer M1 -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1]]
  global_route -end_incremental -allow_congestion
  filler_placement {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL \
    FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  global_connect
  extract_for_timing $::env(SDC)
  set markers_after [router_markers $::env(REPORTS)/6_eco_drc_after.rpt]
  set setup_after [worst_slack max]
  set hold_after [worst_slack min]
  set unrouted_after [unrouted_nets]
  set summary [format "trim: router %s, markers %d -> %d, unrouted nets %d -> %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $result $markers_before $markers_after $unrouted_before $unrouted_after $setup_before $setup_after $hold_before $hold_after]
  if {$markers_after <= $markers_before && $unrouted_after <= $unrouted_before &&
      $setup_after >= min($setup_before, $setup_margin) - 1.0 && $hold_after >= min($hold_before, 0.0) - 1.0} {
    end_trial -keep
    puts $report "kept $summary"
    return 1
  }
  end_trial -undo
  puts $report "taken back $summary"
  return 0
}

# RESULT
# The stage checks the wiring, writes the layout under NAME and reports its timing at both corners.
proc write_result {name} {
  global report
  set markers [router_markers $::env(REPORTS)/${name}_drc.rpt]
  set wiring_faults [check_wiring]
  set unrouted [unrouted_nets]
  if {$unrouted > 0} {
    error "eco: $unrouted signal nets with two or more pins and no wire"
  }
  if {[llength [bare_ports]] > 0} {
    error "eco: ports without a buffer: [bare_ports]"
  }
  write_verilog $::env(RESULTS)/$name.v
  write_stage $name

  extract_for_timing $::env(SDC)
  write_spef $::env(RESULTS)/$name.spef
  puts $report "after"
  puts $report "router markers $markers, wiring faults $wiring_faults"
  puts $report [join [corner_figures] \n]
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS)/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS)/${name}_hold.rpt
  report_clock_skew > $::env(REPORTS)/${name}_skew.rpt
}
