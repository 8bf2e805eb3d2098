source $::env(FLOW_DIR)/common/floorplan.tcl
read_stage 3_place
set block [ord::get_db_block]
set level [$block getName]
set chain_limit 300

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The cell that drives a net, or NULL for a port or an undriven net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# OWN CHAINS
# The chains of this level are the scan outputs that synthesis tied low,
# directly or through buffers: the port buffer, and at the top also one that
# synthesis put behind the tie. The chain ends at the buffer next to the tie.
# At the top the other scan ports pass the partitions' chains through and
# keep their wiring.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  set buffer NULL
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {[$input getNet] eq "NULL"} {
      break
    }
    set buffer $driver
    set driver [driver_of [$input getNet]]
  }
  if {$driver eq "NULL" || ![is_tie $driver]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    error "scan_out\[$index\] has no scan_in\[$index\]"
  }
  lappend chains [list $index $scan_in $bterm $buffer]
}
if {[llength $chains] == 0} {
  error "no scan output of $level is tied, nothing to stitch"
}

# ANCHOR
# Chains are cut as wedges around the middle of the level's scan pins, so
# that every chain starts far out and ends next to its pins.
set anchor_x 0.0
set anchor_y 0.0
set pins 0
foreach chain $chains {
  foreach bterm [lrange $chain 1 2] {
    lassign [centre [$bterm getBBox]] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr pins
  }
}
set anchor_x [expr {$anchor_x / $pins}]
set anchor_y [expr {$anchor_y / $pins}]

# FLOPS BY ANGLE
# Spare flops keep their tied scan input and stay out of the chains, so that a metal-only change
# can take one without cutting a chain.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set dx [expr {$x - $anchor_x}]
  set dy [expr {$y - $anchor_y}]
  lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $x $y]
}
set chain_count [llength $chains]
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  error "$flop_count scan flops do not fit in $chain_count chains of $chain_limit"
}

# The sweep starts after the widest empty angle, so that no wedge is split
# where the angle wraps around behind the anchor.
set flops [lsort -real -index 1 $flops]
set widest [expr {[lindex $flops 0 1] + 2 * acos(-1) - [lindex $flops end 1]}]
set sweep_start 0
for {set i 1} {$i < [llength $flops]} {incr i} {
  set gap [expr {[lindex $flops $i 1] - [lindex $flops [expr {$i - 1}] 1]}]
  if {$gap > $widest} {
    set widest $gap
    set sweep_start $i
  }
}
set flops [concat [lrange $flops $sweep_start end] [lmap flop [lrange $flops 0 [expr {$sweep_start - 1}]] {
  lset flop 1 [expr {[lindex $flop 1] + 2 * acos(-1)}]
}]]

# LAST FLOPS
# The flops nearest the anchor end the chains, one each, taken in the order
# of the sweep. A wedge that reaches the pins only far out still ends there.
set by_distance [lsort -real -index 2 $flops]
set last_flops [lsort -real -index 1 [lrange $by_distance 0 [expr {$chain_count - 1}]]]
set body_flops [lsort -real -index 1 [lrange $by_distance $chain_count end]]

# WEDGES
# Equal shares, then bands of distance walked from the far end inwards, the
# direction across the wedge alternating from band to band.
set band_width [expr {12 * $row_height * [$block getDbUnitsPerMicron]}]
set wedges {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set size [expr {$flop_count / $chain_count + ($i < $flop_count % $chain_count ? 1 : 0) - 1}]
  set wedge [lrange $body_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set bands [dict create]
  foreach flop $wedge {
    dict lappend bands [expr {int([lindex $flop 2] / $band_width)}] $flop
  }
  set ordered {}
  set ascending 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set across [lsort -real -index 1 [dict get $bands $band]]
    if {!$ascending} {
      set across [lreverse $across]
    }
    lappend ordered {*}$across
    set ascending [expr {!$ascending}]
  }
  lappend ordered [lindex $last_flops $i]
  lappend wedges $ordered
}

# PIN ORDER
# Wedges and pin pairs are matched in their order along the edge that holds
# the pins, so that the chains' ends do not cross there.
set pin_points {}
foreach chain $chains {
  lassign [centre [[lindex $chain 1] getBBox]] in_x in_y
  lassign [centre [[lindex $chain 2] getBBox]] out_x out_y
  lappend pin_points [list [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
}
set spread_x [expr {[tcl::mathfunc::max {*}[lmap p $pin_points {lindex $p 0}]] - \
  [tcl::mathfunc::min {*}[lmap p $pin_points {lindex $p 0}]]}]
set spread_y [expr {[tcl::mathfunc::max {*}[lmap p $pin_points {lindex $p 1}]] - \
  [tcl::mathfunc::min {*}[lmap p $pin_points {lindex $p 1}]]}]
set axis [expr {$spread_x >= $spread_y ? 0 : 1}]

set pin_rank {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend pin_rank [list $i [lindex $pin_points $i $axis]]
}
set pin_rank [lsort -real -index 1 $pin_rank]
set wedge_rank {}
for {set i 0} {$i < $chain_count} {incr i} {
  set wedge [lindex $wedges $i]
  set sum 0.0
  foreach flop $wedge {
    set sum [expr {$sum + [lindex $flop [expr {3 + $axis}]]}]
  }
  lappend wedge_rank [list $i [expr {$sum / max(1, [llength $wedge])}]]
}
set wedge_rank [lsort -real -index 1 $wedge_rank]

# STITCHING
# SDFH has only QN, so each flop inverts and the chain passes QN to the next
# SI. The last QN drives the scan output through the port buffer.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return [port_load_net [$bterm getName]]
}

set tie_nets {}
set rows {}
foreach pin_entry $pin_rank wedge_entry $wedge_rank {
  lassign [lindex $chains [lindex $pin_entry 0]] index scan_in scan_out buffer
  set wedge [lindex $wedges [lindex $wedge_entry 0]]
  set previous [input_net $scan_in]
  set length 0
  foreach flop $wedge {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
    incr length
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied [$scan_out getNet]
    lappend tie_nets $tied
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {$length > $chain_limit} {
    error "chain $index has $length flops"
  }
  set first [lindex $wedge 0 0]
  set last [lindex $wedge end 0]
  lappend rows [list $index $length [$first getName] [$last getName] [lindex $wedge end 3] [lindex $wedge end 4]]
}

# TIE CELLS
# A tie cell whose net now reaches nothing is removed with its net.
set removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_tie $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# CHECKS
set open_si 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_si
  }
}
if {$open_si > 0} {
  error "$open_si scan flops have no SI"
}
check_placement

set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS)/3_stitch.rpt w]
puts $report [format "level %s" $level]
puts $report [format "anchor %.2f %.2f um" [expr {$anchor_x / $units}] [expr {$anchor_y / $units}]]
puts $report [format "chains %d flops %d tie cells removed %d" $chain_count $flop_count $removed]
puts $report [format "spare flops %d in no chain" $spare_flops]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index length first last x y
  puts $report [format "chain %d length %d first %s last %s last_at %.2f %.2f" $index $length $first $last \
    [expr {$x / $units}] [expr {$y / $units}]]
}
close $report
puts "scan stitch: $chain_count chains, $flop_count flops, $removed tie cells removed"

write_verilog $::env(RESULTS)/3_stitch.v
write_stage 3_stitch
