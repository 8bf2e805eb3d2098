source $::env(FLOW_DIR)/common/floorplan.tcl
set stage $::env(CHECK_STAGE)
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read again with its messages caught, and every object that it names must exist.
read_layout_views
read_timing_views
read_db $::env(RESULTS)/$stage.odb
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
  if {[regexp {not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
set_wire_values

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_messages [sta::redirect_string_end]
# The count comes as "There is 1 unconstrained endpoint." or "There are N unconstrained endpoints.", and
# a line about them that reads otherwise fails too.
foreach line [split $setup_messages \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
    lappend failures "unconstrained endpoints: $count"
  } elseif {[regexp -nocase {unconstrained} $line]} {
    lappend failures "unparsed line on unconstrained endpoints: [string trim $line]"
  }
}

# MACROS
# Every macro is placed and fixed inside the core, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every power and ground pin of every instance is on a net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not connected"
}

set report [open $::env(REPORTS)/${stage}_flow_checks.rpt w]
puts $report "flow checks on $stage: [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts "flow checks on $stage: [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
