source $::env(FLOW_DIR)/common/platform.tcl

# RELEASED FABRIC
read_layout_views
read_timing_views
read_db $::env(ECO_START)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS)/6_1_edit.rpt w]
set touched {}

proc fail {message} {
  puts "ECO edit failed: $message"
  exit 1
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# Registers whose outputs reach a net, with bit and generate indices folded.
proc fanin_registers {net} {
  set names {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
                 -startpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    lappend names [regsub -all {\[\d+\]} [regsub {\$.*$} $name ""] {[*]}]
  }
  return [lsort -unique $names]
}

proc has_fanin {net pattern} {
  return [expr {[lsearch -glob [fanin_registers $net] $pattern] >= 0}]
}

# The buffer tree's root above a net.
proc unbuffered {net} {
  set inst [driver $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Spare cells are dont_touch, and stay so once joined.
proc rewire {inst pin net} {
  global touched
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
  $inst setDoNotTouch $held
}

# EDIT POINTS
# Read data: both entries' data flops take bit B of the read result on pins A2 and A3 of the AO32 ahead
# of D, which selects it when no request is captured.
foreach bit {0 1 3} {
  set nets {}
  set muxes {}
  foreach entry {0 1} {
    set flop [inst_named "u_config.g_entry\[$entry\].entry_data\[$bit\]\$_DFF_P_"]
    set mux [driver [pin_net $flop D]]
    expect_master $mux AO32*
    if {[pin_net $mux A2] ne [pin_net $mux A3]} {
      fail "[$mux getName] does not take one net on A2 and A3"
    }
    lappend nets [pin_net $mux A2]
    lappend muxes $mux
  }
  if {[lindex $nets 0] ne [lindex $nets 1]} {
    fail "entries 0 and 1 take different nets for read bit $bit"
  }
  set read_data($bit) [lindex $nets 0]
  set read_muxes($bit) $muxes
}

# ID select, low for a read of register 0: the AO32 behind the inverter on read bit 0 takes it on A3.
set invert [driver $read_data(0)]
expect_master $invert INV*
set bit0_terms [driver [pin_net $invert A]]
expect_master $bit0_terms AO32*
set id_select [pin_net $bit0_terms A3]
if {![has_fanin $id_select *entry_op*] || ![has_fanin $id_select *entry_number*]} {
  fail "[$id_select getName] is not decoded from the opcode and the register number"
}

# Read opcode: the one input of the ID select's OR whose fan-in holds the opcode but not the register
# number is low for a read, and an inverter of it is high.
set id_or [driver $id_select]
expect_master $id_or OR*
set not_read ""
foreach iterm [$id_or getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[has_fanin $net *entry_op*] && ![has_fanin $net *entry_number*]} {
    if {$not_read ne ""} {
      fail "two opcode terms on [$id_or getName]"
    }
    set not_read $net
  }
}
if {$not_read eq ""} {
  fail "no opcode term on [$id_or getName]"
}
set is_read ""
foreach iterm [$not_read getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set is_read [pin_net $inst Y]
  }
}
if {$is_read eq ""} {
  fail "no inverter on [$not_read getName]"
}

# STATUS select, low for register 2: bit 0's OA332 pairs it on C1 with the link-up register on C2.
set status_terms [driver [pin_net $bit0_terms A2]]
expect_master $status_terms OA332*
set link_up [driver [pin_net $status_terms C2]]
if {![string match u_ingress.fab_in_ready* [$link_up getName]]} {
  fail "[$status_terms getName] C2 is not the link-up register"
}
set not_status [pin_net $status_terms C1]

# Events: the cache error counters' pin registers, whose QN is low in a cycle with an event.
for {set bank 0} {$bank < 4} {incr bank} {
  set no_event($bank) [pin_net [inst_named "u_config.bank_error_in\[$bank\]\$_SDFF_PP0_"] QN]
}

# Counter keep, low on reset and on a clear: the input of the first cache error counter's next-state
# gate that comes from the partition's reset register and from the request entries.
set counter_next [driver [pin_net [inst_named "u_config.count\[64\]\$_SDFF_PP0_"] D]]
set keep ""
foreach iterm [$counter_next getITerms] {
  if {[$iterm isInputSignal] && [has_fanin [$iterm getNet] rst_n_in] && [has_fanin [$iterm getNet] *entry_data*]} {
    set keep [unbuffered [$iterm getNet]]
    break
  }
}
if {$keep eq ""} {
  fail "no keep term on [$counter_next getName]"
}

puts $report "edit points"
foreach {label net} [list "read data 0" $read_data(0) "read data 1" $read_data(1) "read data 3" $read_data(3) \
                       "ID select (low)" $id_select "read opcode" $is_read "STATUS select (low)" $not_status \
                       "counter keep" $keep "bank 0 event (low)" $no_event(0) "bank 1 event (low)" $no_event(1) \
                       "bank 2 event (low)" $no_event(2) "bank 3 event (low)" $no_event(3)] {
  puts $report [format "  %-22s %s" $label [$net getName]]
}

# SPARES
# Each new gate takes the free spare of its kind nearest the cells that it joins: for a gate on a read
# path, the two entry muxes that it feeds and the driver of the term that it extends.
set used {}

proc spare_for {kind neighbours} {
  global used
  set xs 0.0
  set ys 0.0
  foreach inst $neighbours {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / [llength $neighbours]}]
  set y [expr {$ys / [llength $neighbours]}]
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z\]+\\d+_$kind\\d+\$" $name] || [lsearch -exact $used $name] >= 0} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind"
  }
  lappend used [$best getName]
  return $best
}

# A spare gate on the given inputs, with a new net on its output. Inputs left out stay on the group's
# tie net.
proc spare_gate {kind output inputs neighbours} {
  global report block
  set gate [spare_for $kind $neighbours]
  foreach {pin net} $inputs {
    rewire $gate $pin $net
  }
  set net [odb::dbNet_create $block $output]
  rewire $gate Y $net
  puts $report [format "  %-24s %-20s %s" [$gate getName] [[$gate getMaster] getName] $output]
  lappend ::eco_gates $gate
  return $net
}

proc gate_of {net} {
  return [driver $net]
}

puts $report "spare cells"
set eco_gates {}

# CACHE ERROR FLOP
# The flop holds the bit and gives it inverted on QN. The read gates take spares first, since they lie on
# the slowest paths of the partition.
set event_sites {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend event_sites [driver $no_event($bank)]
}
set flop [spare_for flop $event_sites]
set bit_n [odb::dbNet_create $block eco_cache_error_n]
rewire $flop QN $bit_n

# READ DATA
# Bit 0 loses the ID term, on the entry muxes' second AND input. Bit 1 gains it. Bit 3 gains the cache
# error on a STATUS read, by a NAND in place of the inverter that drove it.
foreach mux $read_muxes(0) {
  rewire $mux A3 $id_select
}
set bit1_sites [concat $read_muxes(1) [list [driver $read_data(1)]]]
set id_read [spare_gate inv eco_id_read [list A $id_select] $bit1_sites]
set read1 [spare_gate mux eco_read_data1 [list A1 $read_data(1) A2 $read_data(1) B1 $id_read B2 $id_read] $bit1_sites]
set bit3_invert [driver $read_data(3)]
expect_master $bit3_invert INV*
set read3_n [pin_net $bit3_invert A]
set bit3_sites [concat $read_muxes(3) [list $bit3_invert]]
set read3 [spare_gate nand eco_read_data3 [list A $read3_n] $bit3_sites]
foreach {bit net} [list 1 $read1 3 $read3] {
  foreach mux $read_muxes($bit) {
    rewire $mux A2 $net
    rewire $mux A3 $net
  }
}

# STATUS BIT 3
# Low on a STATUS read with the bit set, into the NAND of read bit 3.
set status_error [spare_gate nor eco_status_cache_error [list A $not_status B $bit_n] [list [gate_of $read3]]]
set no_status_error [spare_gate nand eco_no_status_error [list A $is_read B $status_error] [list [gate_of $read3]]]
rewire [gate_of $read3] B $no_status_error

# The inverter that the NAND replaces keeps its place, with its input on the nearest spare group's tie net.
set nearest_tie ""
set best_distance 1e30
lassign [centre $bit3_invert] invert_x invert_y
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+\d+_tie$} [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $invert_x) + abs($y - $invert_y)}]
  if {$distance < $best_distance} {
    set nearest_tie $inst
    set best_distance $distance
  }
}
rewire $bit3_invert A [pin_net $nearest_tie L]
puts $report "unused: [$bit3_invert getName] ([[$bit3_invert getMaster] getName]), input tied by [$nearest_tie getName]"

# CACHE ERROR REGISTER
# Next state: keep & (bit | event).
set events01 [spare_gate nand eco_cache_events01 [list A $no_event(0) B $no_event(1)] $event_sites]
set events23 [spare_gate nand eco_cache_events23 [list A $no_event(2) B $no_event(3)] $event_sites]
set no_event_any [spare_gate nor eco_cache_no_event [list A $events01 B $events23] [list $flop]]
set set_or_hold [spare_gate nand eco_cache_set_or_hold [list A $bit_n B $no_event_any] [list $flop]]
set next [spare_gate mux eco_cache_error_next [list A1 $keep A2 $set_or_hold] [list $flop]]
rewire $flop D $next
puts $report [format "  %-24s %-20s %s" [$flop getName] [[$flop getMaster] getName] eco_cache_error_n]

# SCAN
# The register joins the chain of the nearest chain flop, just ahead of it.
lassign [centre $flop] flop_x flop_y
set next_in_chain ""
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best_distance} {
    set next_in_chain $inst
    set best_distance $distance
  }
}
set chain_in [pin_net $next_in_chain SI]
rewire $flop SI $chain_in
rewire $flop SE [pin_net $next_in_chain SE]
rewire $next_in_chain SI $bit_n
puts $report "scan: [$flop getName] joins ahead of [$next_in_chain getName], scan input [$chain_in getName]"

# RESULT
set touched [lsort -unique $touched]
puts $report "nets touched [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
close $report
set channel [open $::env(RESULTS)/6_1_edit.nets w]
puts $channel [join $touched \n]
close $channel
write_verilog $::env(RESULTS)/6_1_edit.v
write_db $::env(RESULTS)/6_1_edit.odb
write_def $::env(RESULTS)/6_1_edit.def
