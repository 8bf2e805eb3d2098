# PARTITION CLOCK BALANCE
# Each partition is one clock sink to the top. Its registers arrive at its clock
# pin's arrival plus its own latency, the mean register arrival that its timing
# view of the corner was written with. The delay cells in front of the pin are
# chosen so that this lands on the mean arrival of the top's own registers at
# both corners.

set delay_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f} {
  foreach vt {R L} {
    lappend delay_masters BUFx${size}_ASAP7_75t_$vt
  }
}
foreach size {1 2 3 4} {
  foreach vt {R L} {
    lappend delay_masters HB${size}xp67_ASAP7_75t_$vt
  }
}
set delay_slew_limit 55.0

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# A partition's latency at the slew that its clock pin sees. The finish stage
# writes it for a range of slews at the pin, because the pin is driven by a
# delay cell at the top and the latency at an ideal edge was 8.6 ps short of
# flat timing at SS and 3.6 ps at FF (run S5).
proc block_latency {master corner slew} {
  set view [lsearch -inline [block_views BLOCK_LIBS_$corner] *${master}_[string tolower $corner].lib]
  if {$view eq ""} {
    error "no $corner timing view of $master"
  }
  set channel [open [file rootname $view].latency]
  set table {}
  foreach line [split [string trim [read $channel]] \n] {
    lappend table [lrange $line 0 1]
  }
  close $channel
  if {[llength $table] < 2} {
    error "[file rootname $view].latency holds no table of latency against slew"
  }
  set table [lsort -real -index 0 $table]
  lassign [lindex $table 0] low_slew low_latency
  if {$slew <= $low_slew} {
    return $low_latency
  }
  foreach entry [lrange $table 1 end] {
    lassign $entry high_slew high_latency
    if {$slew <= $high_slew} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    lassign $entry low_slew low_latency
  }
  return $low_latency
}

proc partition_instances {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::macro_masters} {
      lappend partitions $inst
    }
  }
  return $partitions
}

# Register arrival of a partition less the top's mean, by scene. Positive is
# late. A bias, where one is set, corrects an estimate to extracted wires.
set offset_bias [dict create]

proc partition_offsets {inst} {
  global offset_bias
  set pin [get_pins [$inst getName]/clk]
  set master [[$inst getMaster] getName]
  set offsets {}
  foreach {scene corner} {slow SS fast FF} {
    set offset [expr {[pin_arrival $pin $scene] + [block_latency $master $corner [pin_slew_at $pin $scene]] \
      - [mean_clock_arrival clk $scene]}]
    if {[dict exists $offset_bias [$inst getName] $scene]} {
      set offset [expr {$offset + [dict get $offset_bias [$inst getName] $scene]}]
    }
    dict set offsets $scene $offset
  }
  return $offsets
}

# The greatest rising slew at a pin in one scene.
proc pin_slew_at {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
    error "no slew at [get_full_name $pin]: $text"
  }
  return $greatest
}

proc offset_cost {offsets} {
  return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

# The delay cells in front of a partition's clock pin, nearest the pin first.
proc delay_chain {inst} {
  set chain {}
  set pin [get_pins [$inst getName]/clk]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match "[$inst getName]_clock_delay*" [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $chain
}

proc pin_slew {inst} {
  return [get_property [get_pins [$inst getName]/clk] slew_max]
}

# Each delay cell in turn takes the master that brings the offsets nearest 0,
# twice round the chain. Parasitics are updated by the caller's proc.
proc trim_delay_cells {inst update} {
  global delay_masters delay_slew_limit
  set changed {}
  for {set round 0} {$round < 2} {incr round} {
    foreach cell [delay_chain $inst] {
      set best [get_property $cell ref_name]
      set best_cost [offset_cost [partition_offsets $inst]]
      foreach master $delay_masters {
        if {$master eq [get_property $cell ref_name]} {
          continue
        }
        set previous [get_property $cell ref_name]
        replace_cell $cell $master
        eval $update
        set cost [offset_cost [partition_offsets $inst]]
        if {$cost < $best_cost - 0.05 && [pin_slew $inst] <= $delay_slew_limit} {
          set best $master
          set best_cost $cost
        }
        replace_cell $cell $previous
      }
      if {$best ne [get_property $cell ref_name]} {
        replace_cell $cell $best
        lappend changed [get_full_name $cell]
      }
      eval $update
    }
  }
  return $changed
}

proc offset_text {inst} {
  set offsets [partition_offsets $inst]
  return [format "%s %+.1f ps at SS, %+.1f ps at FF, %d delay cells (%s)" [$inst getName] \
    [dict get $offsets slow] [dict get $offsets fast] [llength [delay_chain $inst]] \
    [join [lmap cell [delay_chain $inst] {get_property $cell ref_name}] " "]]
}

# Where the cells of the chain leave more than a few ps either way, a fast
# buffer joins the chain and all are sized again. It stays only if it gains.
proc refine_delay_chain {inst update} {
  set before [offset_cost [partition_offsets $inst]]
  if {$before <= 3.0} {
    return
  }
  set masters [lmap cell [delay_chain $inst] {list $cell [get_property $cell ref_name]}]
  set name [$inst getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
  set added [get_full_name [lindex [delay_chain $inst] 0]]
  eval $update
  trim_delay_cells $inst $update
  if {[offset_cost [partition_offsets $inst]] < $before - 0.5} {
    return
  }
  remove_buffers $added
  foreach entry $masters {
    lassign $entry cell master
    replace_cell $cell $master
  }
  eval $update
}
