# BANKS AND PORT GROUPS
# A port that matches none of the groups counts under "others".
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set groups {req0_* req1_* req_credit rsp_* release_* mbist_* cache_req_* cache_rsp_*}

proc fail {text} {
  puts "FAIL bank-port-slack: $text"
  exit 1
}

proc signed {value} {
  if {$value eq ""} {
    return none
  }
  return [format %+.1f $value]
}

proc lookup {values keys fallback} {
  if {[dict exists $values {*}$keys]} {
    return [dict get $values {*}$keys]
  }
  return $fallback
}

proc worst {current value side} {
  if {$current eq ""} {
    return $value
  }
  return [tcl::mathfunc::$side $current $value]
}

proc write_table {output header rows} {
  set widths [lrepeat [llength [lindex $header 0]] 0]
  foreach cells [concat $header $rows] {
    set widths [lmap width $widths cell $cells { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $output ""
  puts $output $rule
  foreach cells $header {
    puts $output [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
  }
  puts $output $rule
  foreach cells $rows {
    puts $output [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
  }
  puts $output $rule
}

# TABLE
# With PARTS set, the figures of the timing sessions are joined into one table
# and no design is read.
if {[info exists ::env(PARTS)]} {
  set parts {}
  foreach part $::env(PARTS) {
    if {![file readable $part]} {
      fail "no figures in $part"
    }
    set channel [open $part]
    foreach line [split [read $channel] \n] {
      if {[llength $line] > 0} {
        lappend parts $line
      }
    }
    close $channel
  }

  set sessions {}
  set port {}
  set clock {}
  set direction_of {}
  set budget_of {}
  foreach line $parts {
    lassign $line kind mode corner
    if {[list $mode $corner] ni $sessions} {
      lappend sessions [list $mode $corner]
    }
    switch $kind {
      port {
        lassign $line - - - bank group direction budget setup hold late early
        dict set port $group $bank $mode $corner [list $setup $hold $late $early]
        dict set direction_of $group [lsort -unique [concat [lookup $direction_of $group {}] $direction]]
        dict set budget_of $group [lsort -unique -integer [concat [lookup $budget_of $group {}] $budget]]
      }
      clock {
        lassign $line - - - instance pin registers
        dict set clock $instance $mode $corner [list $pin $registers]
      }
    }
  }

  set output [open $::env(TABLE) w]
  puts $output ".. Written by scripts/bank_port_slack.tcl (make budgets-table) from flat timing of the final layouts."

  set rows {}
  foreach group [concat $groups others] {
    if {![dict exists $port $group]} {
      continue
    }
    foreach bank $banks {
      set cells [list $group [join [dict get $direction_of $group] /] [join [dict get $budget_of $group] /] $bank]
      set late ""
      set early ""
      foreach session $sessions {
        lassign [lookup $port [list $group $bank {*}$session] {"" "" "" ""}] setup hold late_here early_here
        lappend cells [signed $setup] [signed $hold]
        if {$late_here ne ""} {
          set late [worst $late $late_here min]
        }
        if {$early_here ne ""} {
          set early [worst $early $early_here min]
        }
      }
      lappend rows [list {*}$cells [signed $late] [signed $early]]
    }
  }
  set first [list Ports Dir Budget Bank]
  set second [list "" "" "" ""]
  foreach session $sessions {
    lappend first [join $session] [join $session]
    lappend second setup hold
  }
  write_table $output [list [list {*}$first Late Early] [list {*}$second margin margin]] $rows

  set rows {}
  foreach instance [dict keys $clock] {
    set cells [list $instance]
    foreach session $sessions {
      foreach value [lookup $clock [list $instance {*}$session] {"" ""}] {
        lappend cells [expr {$value eq "" ? "" : [format %.1f $value]}]
      }
    }
    lappend rows $cells
  }
  set first [list Clock]
  set second [list ""]
  foreach session $sessions {
    lappend first [join $session] [join $session]
    lappend second pin registers
  }
  write_table $output [list $first $second] $rows
  close $output
  exit 0
}

# DESIGN
source [file join [file dirname [file normalize [info script]]] checks flat_timing.tcl]
set mode $::env(MODE)
set period [get_property [get_clocks clk] period]

# BUDGETS
# The bank's own clock and port constraints, read for their numbers only.
set reader [interp create]
$reader eval [list set clock_period $period]
$reader eval {
  set budgets {}
  set uncertainty {}
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {patterns} { return $patterns }
  proc all_inputs {} {}
  proc all_outputs {} {}
  proc create_clock {args} {}
  proc set_timing_derate {args} {}
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  proc source {file} {}
  proc at_mean_arrival {clock} { list -clock $clock }
  proc set_clock_uncertainty {side value clock} {
    global uncertainty
    dict set uncertainty [string trimleft $side -] $value
  }
  proc record {direction arguments} {
    global budgets
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set value [lindex $arguments [lsearch $arguments -$side]+1]
    foreach pattern [lindex $arguments end] {
      dict set budgets $direction $pattern $side $value
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
}
foreach sdc $::env(BUDGET_SDCS) {
  set channel [open $sdc]
  $reader eval [read $channel]
  close $channel
}
set budgets [$reader eval {set budgets}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader
if {![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  fail "no setup and hold uncertainty in $::env(BUDGET_SDCS)"
}

proc budget_of {name direction} {
  dict for {pattern sides} [lookup $::budgets $direction {}] {
    if {[string match $pattern $name]} {
      return $sides
    }
  }
  return {}
}

# CLOCK ARRIVALS
# Early and late times of rising and falling data at a pin, from the rising
# clock edge, {r {early late} f {early late}} with numbers only. A clock
# arrival is taken midway between the two, as the partitions' latency views
# take it.
proc times_at {pin report} {
  with_output_to_variable text {$report $pin}
  set found {}
  if {[regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    foreach edge {rise fall} key {r f} {
      set early [set ${edge}_early]
      set late [set ${edge}_late]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        dict set found $key [list $early $late]
      }
    }
  }
  return $found
}

set instances [concat $banks u_fabric]
set sums {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  set times [lookup [times_at $pin report_arrival] r {}]
  if {[llength $times] != 2} {
    continue
  }
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $instances} {
    set owner riu_top
  }
  foreach key [list $owner all] {
    lassign [lookup $sums $key {0 0 0}] early late count
    dict set sums $key [list [expr {$early + [lindex $times 0]}] [expr {$late + [lindex $times 1]}] [expr {$count + 1}]]
  }
}
foreach key [concat $instances riu_top all] {
  if {![dict exists $sums $key]} {
    fail "no register clocked by clk in $key"
  }
  lassign [dict get $sums $key] early late count
  set early_clock($key) [expr {$early / $count}]
  set late_clock($key) [expr {$late / $count}]
  set mean($key) [expr {($early + $late) / $count / 2.0}]
}

set figures {}
foreach key [concat riu_top $instances all] {
  set pin_arrival ""
  if {$key in $instances} {
    set roots [get_pins -of_objects [get_nets $key/clk]]
    if {[llength $roots] != 1} {
      fail "$key/clk reaches [llength $roots] cells, not one clock root"
    }
    lassign [lookup [times_at [lindex $roots 0] report_arrival] r {}] early late
    set pin_arrival [expr {($early + $late) / 2.0}]
  }
  lappend figures [list clock $mode $::env(CORNER) $key $pin_arrival $mean($key)]
}

# PORT GROUPS
# The top's side of a port is taken at the bank's own cell on the port's net,
# the first load of an input or the driver of an output. It is counted from
# the bank's registers' clock as the bank's own timing counts its budgets from
# the reference register: a late input from the late clock, an early input
# from the early clock, a setup required time from the early clock and a hold
# required time from the late one.
proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

foreach bank $banks {
  set result {}
  foreach port [get_pins $bank/*] {
    set name [lindex [split [get_full_name $port] /] end]
    if {$name eq "clk"} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set group others
    foreach pattern $groups {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
    set budget [budget_of [regsub {\[\d+\]$} $name ""] [expr {$direction eq "in" ? "input" : "output"}]]
    if {![dict exists $budget max] || ![dict exists $budget min]} {
      fail "the bank's constraints give $name no input or output delay"
    }
    dict set result $group direction [lsort -unique [concat [lookup $result [list $group direction] {}] $direction]]
    dict set result $group budget [lsort -unique [concat [lookup $result [list $group budget] {}] [format %.0f [dict get $budget max]]]]

    set wanted [expr {$direction eq "in" ? "input" : "output"}]
    set cells {}
    foreach cell [get_pins -of_objects [get_nets [get_full_name $port]]] {
      if {[get_property $cell direction] eq $wanted} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != 1} {
      fail "$bank/$name has [llength $cells] cells of its own on its net, not one"
    }
    set cell [lindex $cells 0]
    set setup [slack_of $cell max]
    set hold [slack_of $cell min]
    set report [expr {$direction eq "in" ? "report_arrival" : "report_required"}]
    set times [dict values [times_at $cell $report]]
    if {[llength $times] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
    if {$direction eq "in"} {
      set late_side [expr {$latest - $late_clock($bank)}]
      set early_side [expr {$earliest - $early_clock($bank)}]
    } else {
      set setup_required [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 1 }]]
      set hold_required [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 0 }]]
      set late_side [expr {$early_clock($bank) + $period - [dict get $uncertainty setup] - $setup_required}]
      set early_side [expr {$late_clock($bank) + [dict get $uncertainty hold] - $hold_required}]
    }
    if {$setup ne ""} {
      dict set result $group setup [worst [lookup $result [list $group setup] {}] $setup min]
      dict set result $group late [worst [lookup $result [list $group late] {}] [expr {[dict get $budget max] - $late_side}] min]
    }
    if {$hold ne ""} {
      dict set result $group hold [worst [lookup $result [list $group hold] {}] $hold min]
      dict set result $group early [worst [lookup $result [list $group early] {}] [expr {$early_side - [dict get $budget min]}] min]
    }
  }

  foreach group $groups {
    if {![dict exists $result $group setup] || ![dict exists $result $group hold]} {
      fail "no timed path through the $group ports of $bank"
    }
  }
  dict for {group values} $result {
    set line [list port $mode $::env(CORNER) $bank $group [dict get $values direction] [dict get $values budget]]
    foreach key {setup hold late early} {
      lappend line [lookup $values $key ""]
    }
    lappend figures $line
  }
}

set output [open $::env(OUT) w]
foreach line $figures {
  puts $output $line
}
close $output
puts "bank-port-slack: $mode $::env(CORNER), [llength $figures] lines in $::env(OUT)"
