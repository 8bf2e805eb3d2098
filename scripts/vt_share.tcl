#!/usr/bin/env tclsh
# Usage: vt_share.tcl NETLIST.v LEVEL MAX_SLVT_PERCENT
# Counts the standard cells of a netlist by threshold voltage and fails where SLVT is over its share.

lassign $argv netlist level limit

set channel [open $netlist r]
set text [read $channel]
close $channel

array set count {R 0 L 0 SL 0}
foreach {match flavor} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $text] {
  incr count($flavor)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts stderr "vt_share: no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]

puts [format "%-12s %8s %8s %8s %8s %7s" level cells RVT LVT SLVT "SLVT %"]
puts [format "%-12s %8d %8d %8d %8d %7.1f" $level $total $count(R) $count(L) $count(SL) $share]
if {$share > $limit} {
  puts stderr [format "vt_share: %s has %.1f%% SLVT cells, over the limit of %s%%" $level $share $limit]
  exit 1
}
