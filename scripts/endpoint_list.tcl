# FAILING ENDPOINTS
# write_failing_endpoints PATH writes every endpoint with negative setup or hold slack in the session, one line
# each, worst first in each check:
#   CHECK SLACK_PS START END HOLD_CELLS HOLD_DELAY_PS DATA_DELAY_PS
# START is the launching register instance or input port, END the capturing pin or output port. HOLD_CELLS and
# HOLD_DELAY_PS count the delay cells of hold repair on the data path (HB* masters and hold* instances). The
# last line is "END setup N hold M", so that a cut file is seen.
proc endpoint_is_hold_cell {pin} {
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  return [expr {[string match HB* $master] || [string match hold* [get_full_name $instance]]}]
}

proc write_failing_endpoints {path} {
  set channel [open $path w]
  set counts {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    set count 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || $slack >= 0} {
        continue
      }
      set points [get_property $end points]
      set start_pin [get_property [lindex $points 0] pin]
      set start [get_full_name $start_pin]
      if {![$start_pin is_top_level_port]} {
        set start [get_full_name [$start_pin instance]]
      }
      set hold_cells 0
      set hold_delay 0.0
      set previous_pin ""
      set previous_arrival ""
      foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_pin ne "" && ![$previous_pin is_top_level_port] && ![$pin is_top_level_port]
            && [$previous_pin instance] eq [$pin instance] && [endpoint_is_hold_cell $pin]} {
          incr hold_cells
          set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        }
        set previous_pin $pin
        set previous_arrival $arrival
      }
      set data [expr {$previous_arrival - [get_property [lindex $points 0] arrival]}]
      puts $channel [format "%s %.2f %s %s %d %.2f %.2f" $check $slack $start \
        [get_full_name [get_property $end endpoint]] $hold_cells $hold_delay $data]
      incr count
    }
    lappend counts $check $count
  }
  puts $channel "END [join $counts { }]"
  close $channel
  return $counts
}
