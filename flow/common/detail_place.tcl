source $::env(FLOW_DIR)/common/floorplan.tcl
read_stage 3_1_global_place
set level [[ord::get_db_block] getName]

# PORT BUFFERS
# Every partition port gets a buffer next to its pin, so that no port drives logic directly and each
# output drives the top's wire from a buffer. Without output buffers the bank's cache outputs reached
# the top with 258 ps of slew, and the top's repair filled the narrow strip between the die edge and
# the partitions with buffers until its routing overflowed. The top's own ports get their buffers
# in its floorplan, fixed in rows between each port and the partition pin that it meets.
if {$level ne "riu_top"} {
  buffer_ports -inputs -outputs
}

# REPAIR
# Repair sizes and buffers but keeps the logic as synthesized, without pin
# swaps or rebuilt gates, so that the placed netlist stays quick to prove.
estimate_parasitics -placement
repair_design
allow_slvt
repair_timing -setup -skip_pin_swap
bar_slvt

# DETAILED PLACEMENT
source $::env(FLOW_DIR)/common/spares.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, $cells)}]
}

# Paths into and out of the SRAMs, which need their own margin at SS.
proc sram_slack {direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
        if {![string match *clk [get_property $pin lib_pin_name]]} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    return "none"
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -to $pins -path_delay max]
  } else {
    set paths [find_timing_paths -through $pins -path_delay max]
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/3_place_setup.rpt
report_design_area > $::env(REPORTS)/3_place_area.rpt
set place_report [list \
  [format "level %s" $level] \
  [format "utilization %.2f %%" [utilization]] \
  [format "setup worst slack %.1f ps" [sta::worst_slack -max]] \
  [format "setup total negative slack %.1f ps" [sta::total_negative_slack -max]] \
  [format "slvt share %.1f %%" [slvt_share]] \
  "sram input worst slack [sram_slack input]" \
  "sram output worst slack [sram_slack output]" \
  [report_spares $::env(REPORTS)/3_spares.rpt]]

# ROUTING ESTIMATE
# Overflow is summed from the congestion report, one entry per gcell edge.
set_level_routing_layers $level
set congestion_file $::env(REPORTS)/3_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
set edges 0
set overflow 0
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $congestion
}
lappend place_report [format "global route overflow %d tracks on %d gcell edges" $overflow $edges]

set report [open $::env(REPORTS)/3_place.rpt w]
puts $report [join $place_report \n]
close $report

write_verilog $::env(RESULTS)/3_place.v
write_stage 3_place
