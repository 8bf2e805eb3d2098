#!/usr/bin/env tclsh
# Usage: drop_ports.tcl IN.v OUT.v PORT..
# Turns output ports of the first module into plain wires, for an equivalence check against a reference without them.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+[^\s(]+\s*\(([^)]*)\)\s*;} $text header list]} {
  puts stderr "drop_ports: no module header in $source"
  exit 1
}

# PORT LIST
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
  if {$port ni $names} {
    puts stderr "drop_ports: $source has no port $port"
    exit 1
  }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text {*}$list [join $kept ", "]]

# DECLARATIONS
foreach port $ports {
  set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\]} $port]\\s*;"
  if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
    puts stderr "drop_ports: $port is no output of $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
