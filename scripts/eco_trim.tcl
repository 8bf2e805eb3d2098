# Flat timing session of scripts/eco_trim.py: one corner, in func, on the routed layouts of the three levels
# and the parasitics that the caller names (scripts/checks/flat_timing.tcl loads them).
#
# PHASE search, pairs or data: for each partition in CLOCK_PARTS, the offset of its registers' mean clock arrival from the
#   top's own, with each master of the delay masters on one cell of its delay chain, and for each partition in
#   CLOCK_PAIRS on two cells at once where the chain has two; and for each pin in DATA_PINS (a partition's own cell pin on a port's net, the
#   flat slack wanted through it, and the slack under which it is searched), the top's cells of the worst path through it swapped to SLVT one at a time,
#   the best first, until the slack is reached. Only search at SS looks for data swaps, and the data phase
#   does so with the clock edits of TABLE in place.
# PHASE verify: the edits of TABLE applied, and the offsets, the slack through each data pin, the worst hold
#   through each swapped cell and the design's worst setup and hold written.
source [file join [file dirname [file normalize [info script]]] checks flat_timing.tcl]

set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_fabric}
set output [open $::env(OUT) w]

proc arrival_at {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+) f} $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock pins of the registers of each owner, as make budgets-table counts them: edge-triggered
# registers without clock gates and SRAMs.
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $partitions} {
    set owner riu_top
  }
  dict lappend registers $owner $pin
}

proc mean_arrival {owner} {
  set total 0.0
  set count 0
  foreach pin [dict get $::registers $owner] {
    set time [arrival_at $pin]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco-trim: no clock arrival at the registers of $owner"
  }
  return [expr {$total / $count}]
}

proc offset {part} {
  return [expr {[mean_arrival $part] - [mean_arrival riu_top]}]
}

# The greatest slew at the output of the delay cells of a partition.
proc chain_slew {cells} {
  set worst 0.0
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc delay_chain {part} {
  return [lsort [lmap cell [get_cells -quiet ${part}_clock_delay*] {get_full_name $cell}]]
}

proc worst_slack_of {kind} {
  set paths [find_timing_paths -path_delay $kind]
  if {[llength $paths] == 0} {
    error "eco-trim: no $kind path"
  }
  return [get_property [lindex $paths 0] slack]
}

# Delay masters in three threshold voltages: a partition's path and the top's registers' can scale apart
# between SS and FF, and an SLVT cell has the smallest ratio of slow to fast delay of the three.
set delay_sizes {BUFx {2 3 4 4f 5 6f 8 10 12 12f} HB {1xp67 2xp67 3xp67 4xp67}}
set delay_masters {}
foreach family {BUFx HB} {
  foreach size [dict get $delay_sizes $family] {
    foreach vt {R L SL} {
      lappend delay_masters ${family}${size}_ASAP7_75t_$vt
    }
  }
}

# Masters of a cell's own family within one size of its own, in every threshold voltage, for searches of
# two cells at once.
proc near_masters {master} {
  global delay_sizes
  if {![regexp {^(BUFx|HB)(.+)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
    return [list $master]
  }
  set sizes [dict get $delay_sizes $family]
  set index [lsearch -exact $sizes $size]
  set near {}
  foreach other [lrange $sizes [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
    foreach vt {R L SL} {
      lappend near ${family}${other}_ASAP7_75t_$vt
    }
  }
  return $near
}

# The edits of a table, each checked against the master that it names. The constraints are read again
# afterwards: their port delays count from the register nearest the mean clock arrival, which
# at_mean_arrival picks when they are read, and a clock edit can move both.
proc apply_table {file} {
  set swapped {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] kind cell from to
    if {[get_property [get_cells $cell] ref_name] ne $from} {
      error "eco-trim: $cell is [get_property [get_cells $cell] ref_name], not $from"
    }
    replace_cell [get_cells $cell] $to
    lappend swapped $cell
  }
  close $channel
  read_sdc $::env(SDC)
  foreach sdc $::env(SRAM_SDCS) {
    read_sdc $sdc
  }
  if {$::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
  return $swapped
}

if {$::env(PHASE) in {search pairs data}} {
  # CLOCK CANDIDATES
  # One cell at a time for the partitions of CLOCK_PARTS, and both cells of a chain of two at once for those
  # of CLOCK_PAIRS.
  set searches {}
  foreach part $::env(CLOCK_PARTS) {
    lappend searches $part single
  }
  foreach part [expr {[info exists ::env(CLOCK_PAIRS)] ? $::env(CLOCK_PAIRS) : ""}] {
    lappend searches $part pair
  }
  foreach {part kind} $searches {
    set chain [delay_chain $part]
    if {[llength $chain] == 0} {
      error "eco-trim: $part has no delay cell in front of its clock pin"
    }
    set original [lmap cell $chain {get_property [get_cells $cell] ref_name}]
    puts $output [list clock $part {} [format %.2f [offset $part]] [format %.1f [chain_slew $chain]]]
    set trials {}
    if {$kind eq "single"} {
      foreach cell $chain {
        foreach master $delay_masters {
          lappend trials [list $cell $master]
        }
      }
    }
    if {$kind eq "pair" && [llength $chain] == 2} {
      foreach first [near_masters [lindex $original 0]] {
        foreach second [near_masters [lindex $original 1]] {
          lappend trials [list [lindex $chain 0] $first [lindex $chain 1] $second]
        }
      }
    }
    foreach trial $trials {
      set edits {}
      foreach {cell master} $trial {
        set from [get_property [get_cells $cell] ref_name]
        if {$from ne $master} {
          lappend edits $cell $from $master
        }
      }
      if {[llength $edits] == 0} {
        continue
      }
      foreach {cell from master} $edits {
        replace_cell [get_cells $cell] $master
      }
      puts $output [list clock $part $edits [format %.2f [offset $part]] [format %.1f [chain_slew $chain]]]
      foreach cell $chain master $original {
        replace_cell [get_cells $cell] $master
      }
    }
  }

  # DATA SWAPS
  # The data phase searches with the clock edits of TABLE in place, since they move the partitions' ports.
  if {$::env(PHASE) eq "data"} {
    apply_table $::env(TABLE)
  }
  if {$::env(CORNER) eq "SS"} {
    # A pin is searched only where its slack is under its trigger, and then towards its target.
    foreach {name target trigger} $::env(DATA_PINS) {
      set pin [get_pins $name]
      set slack [get_property $pin slack_max]
      puts $output [list data $name {} [format %.2f $slack] $target]
      if {$slack >= $trigger} {
        continue
      }
      for {set step 0} {$step < 20 && $slack < $target} {incr step} {
        set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
        set best ""
        set best_gain 0.0
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq ""} {
            continue
          }
          set cell_name [get_full_name $cell]
          set master [get_property $cell ref_name]
          # Top cells only, and not the registers or the cells of the clock. A port buffer may take SLVT: on a
          # bank's cache_req output it is the top's only cell (trial Y8).
          if {[string first / $cell_name] >= 0
              || [string match *clock_delay* $cell_name] || [string match clkbuf* $cell_name]
              || [string match *DFF* $master] || [string match SDF* $master] || [string match *_SL $master]} {
            continue
          }
          set faster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
          if {$faster eq $master || [llength [get_lib_cells -quiet */$faster]] == 0} {
            continue
          }
          replace_cell $cell $faster
          set gain [expr {[get_property $pin slack_max] - $slack}]
          replace_cell $cell $master
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $cell_name $master $faster]
          }
        }
        if {$best eq ""} {
          break
        }
        lassign $best cell_name master faster
        replace_cell [get_cells $cell_name] $faster
        set slack [get_property $pin slack_max]
        puts $output [list data $name [list $cell_name $master $faster] [format %.2f $slack] $target]
      }
    }
  }
} else {
  # VERIFY
  set before_setup [worst_slack_of max]
  set before_hold [worst_slack_of min]
  set swapped [apply_table $::env(TABLE)]
  foreach part $partitions {
    puts $output [list offset $part [format %.2f [offset $part]]]
  }
  foreach {name target} $::env(DATA_PINS) {
    puts $output [list data $name [format %.2f [get_property [get_pins $name] slack_max]] $target]
  }
  foreach cell $swapped {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
      foreach kind {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $kind] 0]
        if {$path ne ""} {
          puts $output [list through $cell $kind [format %.2f [get_property $path slack]]]
        }
      }
    }
  }
  puts $output [list worst setup [format %.2f $before_setup] [format %.2f [worst_slack_of max]]]
  puts $output [list worst hold [format %.2f $before_hold] [format %.2f [worst_slack_of min]]]
}
close $output
puts "eco-trim: $::env(PHASE) $::env(CORNER) done"
exit 0
