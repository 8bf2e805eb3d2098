# PORT BUFFERS
# Every port but the clock meets exactly one buffer, placed and fixed here
# before placement. A cache or link port's buffer stands in the strip on the
# line from the port to its partition pin, so that both wires are short
# straight stubs. The test, reset and scan ports get theirs next to the port.
# The clock port drives the root buffer of the clock tree and gets none here.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_span [$buffer_master getWidth]
set units [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $units)}]
set row_step [expr {round($row_height * $units)}]
set core [$block getCoreArea]

# ROWS
# Row pieces by their lower edge, and the spans that taps and endcaps take.
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A place fits inside a row piece, overlaps nothing and leaves no gap of a
# single site, which placement checks may flag.
proc piece_at {y x} {
  global pieces buffer_span
  if {![dict exists $pieces $y]} {
    return ""
  }
  foreach piece [dict get $pieces $y] {
    lassign $piece low high
    if {$x >= $low && $x + $buffer_span <= $high} {
      return $piece
    }
  }
  return ""
}

proc fits {y x} {
  global taken buffer_span site_step
  if {[piece_at $y $x] eq ""} {
    return 0
  }
  set right [expr {$x + $buffer_span}]
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $low < $right} {
        return 0
      }
      if {$x - $high == $site_step || $low - $right == $site_step} {
        return 0
      }
    }
  }
  return 1
}

# The buffer takes the free site nearest to prefer, with its left edge from
# low to high, in the first of the rows that has one.
proc place_buffer {inst rows low high prefer} {
  global core site_step buffer_span taken
  set origin [$core xMin]
  set first [expr {int(ceil(double($low - $origin) / $site_step))}]
  set last [expr {int(floor(double($high - $origin) / $site_step))}]
  set candidates {}
  for {set step $first} {$step <= $last} {incr step} {
    set x [expr {$origin + $step * $site_step}]
    lappend candidates [list $x [expr {abs($x - $prefer)}]]
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set x [lindex $candidate 0]
    foreach y $rows {
      if {[fits $y $x]} {
        $inst setOrient [lindex [piece_at $y $x] 2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $buffer_span}]]
        return
      }
    }
  }
  error "no room for [$inst getName] in the port strip"
}

# The port keeps its net with the buffer as its only cell, and the pins that
# it met move to a new net on the far side of the buffer. Repair leaves the
# buffer and the port's net as they are.
proc insert_port_buffer {port} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  # The net gets a name of its own, since a netlist cannot give a net and an
  # instance the same name.
  set stem [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block $buffer_master port_buf_$stem]
  set inner [odb::dbNet_create $block port_stub_$stem]
  if {$inst eq "NULL" || $inner eq "NULL"} {
    error "port_buf_$stem or port_stub_$stem is taken"
  }
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $outer
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $outer
  }

  # A cache or link port meets its port buffer straight, in line with its partition pin. Hold repair put
  # up to 90 ps of delay cells on such stubs, and the partitions' budgets then had to pay for them, so the
  # stubs are held and the partitions meet hold at these pins inside, by their early budgets. The cache
  # response and credit inputs are held since release 2.0, where the top's repair put 57 ps on one of
  # u_bank3's (run D9). The scan and MBIST outputs cross the die to the corridor and keep their repair.
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ([string match fab_* $port] || [string match cache* $port])} {
      $inner setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  $outer setDoNotTouch 1
  return $inst
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_of {y} {
  global core row_step
  return [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
}

# CACHE PORTS
# The rows of a bank's strip are those between the bank and the die edge.
foreach bank $banks {
  set box [$bank getBBox]
  set north [expr {[bank_number $bank] < 2}]
  set rows {}
  foreach y [lsort -integer [dict keys $pieces]] {
    if {($north && $y >= [$box yMax]) || (!$north && $y + $row_step <= [$box yMin])} {
      lappend rows $y
    }
  }
  set targets {}
  foreach port [ports_matching [list cache[bank_number $bank]_*]] {
    lassign [pin_centre [[partition_pin $port] getBBox]] x
    lappend targets [list $port $x]
  }
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target port x
    set inst [insert_port_buffer $port]
    place_buffer $inst $rows [expr {$x - $buffer_span}] $x [expr {$x - $buffer_span / 2}]
  }
}

# LINK PORTS
# Each buffer stands in the row of its pin, as near the die edge as it fits.
set strip_right [expr {[[$fabric getBBox] xMin] - $buffer_span}]
set targets {}
foreach port [ports_matching {fab_*}] {
  lassign [pin_centre [[partition_pin $port] getBBox]] x y
  lappend targets [list $port $y]
}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target port y
  set inst [insert_port_buffer $port]
  place_buffer $inst [list [row_of $y]] [$core xMin] $strip_right [$core xMin]
}

# CORRIDOR PORTS
set targets {}
foreach port [lsearch -all -inline -not -exact $corridor_ports clk] {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  lassign [pin_centre [$pin getBBox]] x y
  lappend targets [list $port $y]
}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target port y
  set inst [insert_port_buffer $port]
  place_buffer $inst [list [row_of $y]] [$core xMin] $strip_right [$core xMin]
}

# CHECK
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match port_buf_* [[[lindex $iterms 0] getInst] getName]]} {
    error "port [$bterm getName] does not meet its buffer alone"
  }
  incr port_buffer_count
}
