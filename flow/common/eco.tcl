source $::env(FLOW_DIR)/common/eco_session.tcl

# TIMING AFTER ROUTING
extract_for_timing $::env(SDC)
set report [open $::env(REPORTS)/6_eco.rpt w]
puts $report "level $level"
puts $report "before"
puts $report [join [corner_figures] \n]

# PARTITION CLOCKS ON THE OPEN EXTRACTION
# The tree stage balances the partitions' clocks on estimated wires, and the router's extraction of the
# routed tree can put the top's own registers several ps earlier than the open extraction that sign-off
# uses (run X1: up to 9.7 ps; 12.9 ps on the top of trial Y3, whose banks flat timing put 11 to 18 ps
# early, beyond what the trim stage's masters reach). At a level with partitions, the routed layout is
# extracted by the open engine once, and each partition's offset by it, less the offset by the router's
# extraction, is kept as a bias on the router's figures for the rest of the stage.
source $::env(FLOW_DIR)/common/clock_balance.tcl
set clock_round_limit 3.0

proc clock_cost {} {
  set cost 0.0
  foreach inst [partition_instances] {
    set cost [expr {max($cost, [offset_cost [partition_offsets $inst]])}]
  }
  return $cost
}

if {[llength [partition_instances]] > 0} {
  foreach variable {OPEN_EXTRACT EXTRACT_LEFS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "eco: $variable is not set, so the partitions' clocks can't be read on the open extraction"
    }
  }
  set open_def $::env(RESULTS)/6_eco_clock.def
  set open_spef $::env(RESULTS)/6_eco_clock_rcx.spef
  write_def $open_def
  exec env PLATFORM_DIR=$::env(PLATFORM_DIR) DEF=$open_def SPEF=$open_spef LEFS=$::env(EXTRACT_LEFS) \
    {*}$::env(OPEN_EXTRACT) $::env(FLOW_DIR)/common/extract.tcl > $::env(RESULTS)/6_eco_clock_rcx.log 2>@1
  read_spef $open_spef
  set open_offsets [dict create]
  foreach inst [partition_instances] {
    dict set open_offsets [$inst getName] [partition_offsets $inst]
  }
  extract_for_timing $::env(SDC)
  foreach inst [partition_instances] {
    set name [$inst getName]
    set router [partition_offsets $inst]
    foreach scene {slow fast} {
      dict set offset_bias $name $scene [expr {[dict get $open_offsets $name $scene] - [dict get $router $scene]}]
    }
    puts $report [format "clock on the open extraction %s %+.1f ps at SS, %+.1f ps at FF (router's %+.1f / %+.1f ps)" \
      $name [dict get $open_offsets $name slow] [dict get $open_offsets $name fast] [dict get $router slow] \
      [dict get $router fast]]
  }
}

# ECO ROUNDS
# Hold and setup get a round each, hold first, and hold endpoints that the hold round leaves a round of
# buffers in front of their pins. A round is a trial, taken back
# with its wiring unless it gains on its own check and leaves no more router
# markers and no worse slack on the other.
proc eco_round {kind {cell ""}} {
  global block rules top_layer setup_margin hold_margin report
  set setup_before [worst_slack max]
  set hold_before [worst_slack min]
  set markers_before [router_markers $::env(REPORTS)/6_eco_drc_before.rpt]
  set unrouted_before [unrouted_nets]
  set bare_before [llength [bare_ports]]
  begin_trial

  # Only new and resized cells move: every other cell is locked around the
  # legalization, so that the rest of the routing stands.
  remove_fillers
  set before [net_signatures]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  global_route -start_incremental -allow_congestion
  if {$kind eq "setup"} {
    repair_design
    allow_slvt
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    bar_slvt
  } elseif {$kind eq "ports"} {
    set count 0
    foreach name [bare_ports] {
      set port [get_ports $name]
      set net [get_nets -of_objects $port]
      incr count
      if {[get_property $port direction] ne "input"} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction==input"]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name port_buffer_$count \
        -net_name port_buffer_net_$count
      puts $report "port buffer on $name"
    }
  } elseif {$kind eq "hold"} {
    # The repair keeps 5 ps of setup: without it, it took the fabric's fab_out_ready paths from +5.3 ps to
    # +0.5 ps for 2.4 ps of hold (run D9).
    read_port_hold_sdc $hold_margin
    repair_timing -hold -skip_pin_swap -setup_margin 5.0 -hold_margin $hold_margin
    set ::port_hold_offset 0
  } else {
    # Hold endpoints that the repair leaves (RSZ-0064) get their pin's driver in a slower threshold voltage
    # (cell L or R), or a buffer in front of their pin (cell a buffer's name).
    set count 0
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
                   -slack_max $::mend_margin] {
      set pin [get_property $end endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      incr count
      if {$cell in {L R}} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        set master [get_property $driver ref_name]
        set slower [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$cell]
        if {$slower eq $master || [llength [get_lib_cells -quiet */$slower]] == 0 || [string match *_R $master] ||
            ($cell eq "L" && ![string match *_SL $master])} {
          continue
        }
        replace_cell $driver $slower
        puts $report [format "mend hold at %s: %s from %s to %s" [get_full_name $pin] [get_full_name $driver] \
          $master $slower]
      } else {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend_$count \
          -net_name hold_mend_net_$count
        puts $report [format "mend hold at %s with hold_mend_%d, %s" [get_full_name $pin] $count $cell]
      }
    }
  }
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS)/6_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  filler_placement {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL \
    FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  global_connect
  extract_for_timing $::env(SDC)

  set markers_after [router_markers $::env(REPORTS)/6_eco_drc_after.rpt]
  set setup_after [worst_slack max]
  set hold_after [worst_slack min]
  set unrouted_after [unrouted_nets]
  set summary [format "%s: %d nets routed again, markers %d -> %d, unrouted nets %d -> %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $kind $touched $markers_before $markers_after $unrouted_before $unrouted_after $setup_before $setup_after \
    $hold_before $hold_after]
  if {$kind eq "ports"} {
    set gained [expr {[llength [bare_ports]] < $bare_before && $setup_after >= min($setup_before, $setup_margin) - 1.0
                      && $hold_after >= min($hold_before, 0.0) - 1.0}]
  } elseif {$kind eq "setup"} {
    set gained [expr {$setup_after > $setup_before && $hold_after >= min($hold_before, 0.0) - 1.0}]
  } else {
    set gained [expr {$hold_after > $hold_before && $setup_after >= min($setup_before, $setup_margin) - 1.0}]
  }
  if {$gained && $markers_after <= $markers_before && $unrouted_after <= $unrouted_before} {
    end_trial -keep
    puts $report "kept $summary"
    return 1
  }
  end_trial -undo
  puts $report "taken back $summary"
  return 0
}

# PARTITION CLOCK PINS
# The offsets of each partition's registers from the top's own mean, by the
# partitions' timing views on the extracted wires, with the open extraction's bias.
foreach inst [partition_instances] {
  puts $report "clock [offset_text $inst]"
}

# SIGN-OFF DRC MARKERS
# Markers that the sign-off deck found on an earlier build of this same layout, where the router's own
# check sees none. For each marker the signal nets of the cells within a reach of it lose their wires and
# are routed again, with every other wire in place. Each marker is a trial of its own, taken back like the
# other rounds if it adds router markers or loses slack, and then tried at the next reach.
proc nets_near {box reach} {
  global block
  lassign $box lx ly ux uy
  set nets {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $lx - $reach || [$bbox xMin] > $ux + $reach ||
        [$bbox yMax] < $ly - $reach || [$bbox yMin] > $uy + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

proc drc_trial {label nets} {
  global block rules top_layer setup_margin report
  set setup_before [worst_slack max]
  set hold_before [worst_slack min]
  set markers_before [router_markers $::env(REPORTS)/6_eco_drc_before.rpt]
  set unrouted_before [unrouted_nets]
  begin_trial
  global_route -start_incremental -allow_congestion
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS)/6_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  extract_for_timing $::env(SDC)
  set markers_after [router_markers $::env(REPORTS)/6_eco_drc_after.rpt]
  set setup_after [worst_slack max]
  set hold_after [worst_slack min]
  set summary [format "%s: %d nets routed again (%s), markers %d -> %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $label [llength $nets] [join $nets " "] $markers_before $markers_after $setup_before $setup_after $hold_before $hold_after]
  if {$markers_after <= $markers_before && [unrouted_nets] <= $unrouted_before &&
      $setup_after >= min($setup_before, $setup_margin) - 1.0 &&
      $hold_after >= min($hold_before, 0.0) - 1.0} {
    end_trial -keep
    puts $report "kept $summary"
    return 1
  }
  end_trial -undo
  puts $report "taken back $summary"
  return 0
}

proc drc_round {file} {
  global block
  set units [$block getDbUnitsPerMicron]
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set boxes 0
  set fixed 0
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] rule lx ly ux uy
    set box [lmap value [list $lx $ly $ux $uy] {expr {round($value * $units)}}]
    incr boxes
    foreach reach {0.5 0.0 1.0} {
      set nets [nets_near $box [expr {round($reach * $units)}]]
      if {[llength $nets] == 0} {
        continue
      }
      if {[drc_trial "drc $rule at $lx $ly, reach $reach um" $nets]} {
        incr fixed
        break
      }
    }
  }
  if {$boxes == 0} {
    error "drc_markers: no marker in $file"
  }
  return $fixed
}

# CLOCK ROUND
# The delay cells in front of each partition more than 3 ps from the top's mean are sized again, and a
# cell is added where sizing alone leaves it off, by the biased offsets. The router's session for small
# edits places and routes what changed, since a round that destroys and routes the nets again leaves a
# resized delay cell's clock nets without wires (run T12). The round is kept only if it brings the worst
# partition nearer by 0.5 ps or more, adds no router marker or net without wire, and loses no more than
# 1 ps of setup or hold.
proc clock_round {} {
  global top_layer setup_margin report
  set setup_before [worst_slack max]
  set hold_before [worst_slack min]
  set markers_before [router_markers $::env(REPORTS)/6_eco_drc_before.rpt]
  set unrouted_before [unrouted_nets]
  set clock_before [clock_cost]
  begin_trial
  follow_edits
  foreach inst [partition_instances] {
    if {[offset_cost [partition_offsets $inst]] > $::clock_round_limit} {
      trim_delay_cells $inst {}
      refine_delay_chain $inst {}
      puts $report "clock round sets [offset_text $inst]"
    }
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
  set clock_after [clock_cost]
  set summary [format "clock: router %s, markers %d -> %d, unrouted nets %d -> %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, worst partition %.1f -> %.1f ps" \
    $result $markers_before $markers_after $unrouted_before $unrouted_after $setup_before $setup_after $hold_before \
    $hold_after $clock_before $clock_after]
  if {$markers_after <= $markers_before && $unrouted_after <= $unrouted_before && $clock_after < $clock_before - 0.5 &&
      $setup_after >= min($setup_before, $setup_margin) - 1.0 && $hold_after >= min($hold_before, 0.0) - 1.0} {
    end_trial -keep
    puts $report "kept $summary"
    return 1
  }
  end_trial -undo
  puts $report "taken back $summary"
  return 0
}

set edits 0
if {[llength [partition_instances]] > 0 && [clock_cost] > $clock_round_limit} {
  clock_round
  incr edits
}
if {[llength [bare_ports]] > 0} {
  eco_round ports
  incr edits
}
set marker_file $::env(FLOW_DIR)/$level/drc_markers.tsv
if {[file exists $marker_file]} {
  drc_round $marker_file
  incr edits
}
if {[worst_slack min] < 0} {
  eco_round hold
  incr edits
}
# The mends go from the least delay to the most, the first round that gains kept: the driver of the pin in
# LVT, then in RVT, then a buffer from the fastest threshold voltage to the slowest, since a buffer in front
# of a register can cost three to five times its hold gain in setup at SS.
# They mend endpoints under 2 ps of hold slack, since sign-off read hold 0.9 ps under this stage (run D1).
set mend_margin 2.0
foreach cell {L R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
  if {[worst_slack min] >= $mend_margin} {
    break
  }
  eco_round mend $cell
  incr edits
}
if {[worst_slack max] < $setup_margin} {
  eco_round setup
  incr edits
}
if {$edits == 0} {
  puts $report "no edit: setup and hold met at both corners"
}
check_placement

write_result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "6_final"}]
