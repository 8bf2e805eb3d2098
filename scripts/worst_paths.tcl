source $::env(FLOW_DIR)/common/platform.tcl

# ROUTED LAYOUT
# The top reads its partitions through BLOCK_LEFS and BLOCK_LIBS_SS, which must
# name the final views of the same build.
read_layout_views
read_timing_views
read_db $::env(ODB)
set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# The wires are extracted before the constraints are read, because the port
# budgets take their reference register from the clock arrivals at that moment.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FAILING sets a file for every endpoint with negative setup or hold slack (scripts/endpoint_list.tcl).
if {[info exists ::env(FAILING)]} {
  source [file join [file dirname [info script]] endpoint_list.tcl]
  puts "failing endpoints: [write_failing_endpoints $::env(FAILING)]"
}

# PATHS
# ENDPOINTS names pins or ports to report in place of the worst endpoints.
set selection {}
if {[info exists ::env(ENDPOINTS)]} {
  foreach name $::env(ENDPOINTS) {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      puts "FAIL worst-paths: no pin or port $name"
      exit 1
    }
    lappend selection $object
  }
  set count [llength $selection]
  set selection [list -to $selection]
} else {
  set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
}
set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack {*}$selection] 0 [expr {$count - 1}]]
if {[llength $ends] == 0 || ([info exists ::env(ENDPOINTS)] && [llength $ends] != $count)} {
  puts "FAIL worst-paths: [llength $ends] constrained setup paths, $count expected"
  exit 1
}

with_output_to_variable report {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$selection \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set channel [open $::env(OUT).rpt w]
puts $channel $report
close $channel

# The report holds up to the count in every path group, in the order of the search.
set texts [lrange [split [regsub -all {\nStartpoint: } "\n$report" "\x01Startpoint: "] \x01] 1 end]

# SUMMARY
# Launch and capture latency are the clock arrivals at the launching and capturing
# registers, or at the reference register where a port budget stands in for one.
proc delay_of {text label} {
  if {[regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]?\\s*$label" $text -> value]} {
    return $value
  }
  return ""
}

proc vt_of {master} {
  foreach {suffix name} {_ASAP7_75t_SL SL _ASAP7_75t_L L _ASAP7_75t_R R} {
    if {[string match *$suffix $master]} {
      return $name
    }
  }
  return other
}

set summary [open $::env(OUT).txt w]
set reference [lindex [at_mean_arrival clk] end]
puts $summary [format "mean register clock arrival %.1f ps, budget reference %s" \
  [mean_clock_arrival clk] [get_full_name $reference]]
puts $summary [format "%-3s %8s %8s %8s %8s %8s %5s %-19s %-12s %6s  %s -> %s" \
  rank slack launch capture external data cells "vt R/L/SL/other" "hold delay" wire start end]
set rank 0
foreach end $ends {
  incr rank
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set start [get_full_name $start_pin]
  if {![$start_pin is_top_level_port]} {
    set start [get_full_name [$start_pin instance]]
  }
  set text [lindex $texts [expr {$rank - 1}]]
  if {![regexp {^Startpoint: (\S+)} $text -> reported] || $reported ne $start} {
    puts "FAIL worst-paths: path $rank of the report does not start at $start"
    exit 1
  }
  set lines [split $text \n]

  # Clock arrivals
  set external ""
  set launch ""
  set previous ""
  foreach line $lines {
    if {[regexp {input external delay} $line]} {
      set external [delay_of $line "input external delay"]
      regexp {(-?[0-9.]+)\s+[v^]} $previous -> launch
      break
    }
    set previous $line
  }
  if {$launch eq ""} {
    set launch [get_property [lindex $points 0] arrival]
  }
  if {[$end is_output_delay]} {
    set external [delay_of $text "output external delay"]
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  if {![string is double -strict $launch] || ![string is double -strict $capture]} {
    puts "FAIL worst-paths: no clock arrival on the path to [get_full_name [get_property $end endpoint]]"
    exit 1
  }

  # Cells, wires and delay cells on the data path
  set cells 0
  set wire 0.0
  set hold_cells 0
  set hold_delay 0.0
  set vt_counts {R 0 L 0 SL 0 other 0}
  set previous_pin ""
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![$previous_pin is_top_level_port] && ![$pin is_top_level_port]
                           && [$previous_pin instance] eq [$pin instance]}]
      if {$same_cell} {
        set master [get_property [$pin instance] ref_name]
        incr cells
        dict incr vt_counts [vt_of $master]
        if {[string match HB* $master] || [string match hold* [get_full_name [$pin instance]]]} {
          incr hold_cells
          set hold_delay [expr {$hold_delay + $step}]
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set data [expr {$previous_arrival - [get_property [lindex $points 0] arrival]}]
  set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]

  puts $summary [format "%-3d %+8.1f %8.1f %8.1f %8s %8.1f %5d %-19s %-12s %5.1f%%  %s -> %s" \
    $rank [get_property $end slack] $launch $capture [expr {$external eq "" ? "-" : $external}] $data $cells \
    [join [dict values $vt_counts] /] [format "%d %.1f" $hold_cells $hold_delay] $share \
    [get_full_name $start_pin] [get_full_name [get_property $end endpoint]]]
}
close $summary
puts "worst-paths: [llength $ends] paths in $::env(OUT).rpt and $::env(OUT).txt"
