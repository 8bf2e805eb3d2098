#!/usr/bin/env tclsh

proc fail {text} {
  puts "FAIL slvt: $text"
  exit 1
}

set limit [lindex $argv 0]
set netlists [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $netlists] == 0} {
  fail "expected a limit in percent and one final netlist per level"
}

foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail "missing netlist $netlist"
  }
}

# Taps, fillers and decaps carry no logic and stay out of the count, and so do the spare cells.
set failures {}
set worst 0.0
puts [format "%-12s %8s %8s %8s %8s %7s" level cells RVT LVT SLVT "SLVT %"]
foreach netlist $netlists {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel

  array set count {R 0 L 0 SL 0}
  set level ""
  regexp -line {^\s*module\s+(\w+)} $text -> level
  foreach {match master flavor name} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\S+)\s*\(} $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![string match spare_* $name]} {
      incr count($flavor)
    }
  }
  set total [expr {$count(R) + $count(L) + $count(SL)}]
  if {$level eq "" || $total == 0} {
    fail "no module or no standard cells in $netlist"
  }
  set share [expr {100.0 * $count(SL) / $total}]
  set worst [expr {max($worst, $share)}]
  puts [format "%-12s %8d %8d %8d %8d %7.1f" $level $total $count(R) $count(L) $count(SL) $share]
  if {$share > $limit} {
    lappend failures [format "%s %.1f%%" $level $share]
  }
  array unset count
}

set summary [format "worst level %.1f%% SLVT cells (at most %s%%), %d netlists" $worst $limit [llength $netlists]]
if {[llength $failures] > 0} {
  fail "$summary; over: [join $failures {, }]"
}
puts "PASS slvt: $summary"
