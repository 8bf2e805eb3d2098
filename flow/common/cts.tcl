source $::env(FLOW_DIR)/common/floorplan.tcl

# CORNERS
# Setup and hold are repaired at the slow and fast corners in one session.
# The SRAM views are typical only and serve both.
define_corners slow fast
read_layout_views
foreach {scene corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $scene $lib_dir/$macro.lib
  }
  foreach lib [block_views BLOCK_LIBS_$corner] {
    read_liberty -corner $scene $lib
  }
}
read_db $::env(RESULTS)/3_stitch.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set level [$block getName]

# Wires are estimated by the extraction rules. With the platform's wire values
# the top's tree came out 16% slower than extracted after routing, and the
# partitions' registers, balanced against it, arrived 12 to 19 ps late (run S5).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# REPAIR BEFORE THE TREE
# The stitched chains bring long scan wires from the pins to the far flops.
estimate_parasitics -placement
repair_design

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They leave the clock now and join a leaf of the
# register tree next to them afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend srams [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}

# CLOCK GATE CLONES
# A clock gate whose enable comes from a port through little logic gets its clock well before the
# registers, since the tree builder clocks it early by the depth of the branch behind it, and the enable's
# setup time comes on top. The gates listed in flow/LEVEL/clock_gates.tsv (instance, registers per clone,
# cell) are cloned, each clone with its share of the registers by place, the same clock, enable and scan
# enable, so that each branch is shallow and each gate is clocked close to its registers. The gate and its
# clones take the cell named, a gate of the same function whose threshold voltage sets the enable's setup
# time: at SS an RVT ICGx1 takes 67 ps of it (run C2).
proc clone_clock_gate {name size master_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock gate $name not found"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![string match ICG* $master_name]} {
    error "no clock gate cell $master_name for $name"
  }
  $inst swapMaster $master
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $inst} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
  }
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                  [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set clones [expr {int(ceil(double($count) / $size))}]
  set per [expr {int(ceil(double($count) / $clones))}]
  for {set k 1} {$k < $clones} {incr k} {
    set group [lrange $sinks [expr {$k * $per}] [expr {($k + 1) * $per - 1}]]
    if {[llength $group] == 0} {
      break
    }
    set clone [odb::dbInst_create $block $master ${name}_clone$k]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gclk getName]_clone$k]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  puts "clock gate $name: $count registers on [expr {min($clones, $k)}] gates of $master_name"
}

set gate_table $::env(FLOW_DIR)/$level/clock_gates.tsv
if {[file exists $gate_table]} {
  set channel [open $gate_table]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    lassign [split $line \t] name size master_name
    clone_clock_gate $name $size $master_name
  }
  close $channel
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -apply_ndr root_only]
if {[info exists ::env(CTS_OPTIONS)]} {
  lappend cts_options {*}$::env(CTS_OPTIONS)
}
clock_tree_synthesis {*}$cts_options

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM joins the leaf of its own clock net's tree, reached through
# buffers alone, whose register clock pins lie nearest to its clock pin.
# A leaf behind a clock gate would change what the SRAM does.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [list $net {*}[pin_centre $iterm]]
      }
    }
  }
  return $leaves
}

set sram_pins [dict create]
set sram_leaf [dict create]
foreach entry $srams {
  lassign $entry pin original
  set inst [$pin getInst]
  lassign [pin_centre $pin] x y
  set best ""
  set best_distance 1e30
  if {[dict exists $sram_leaf [$inst getName]]} {
    lassign [dict get $sram_leaf [$inst getName]] best best_distance
  }
  foreach leaf [expr {$best eq "" ? [register_leaves $original] : {}}] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf on [$original getName] for [$inst getName]"
  }
  $pin connect $best
  dict set sram_leaf [$inst getName] [list $best $best_distance]
  dict lappend sram_pins [$inst getName] [get_pins [$inst getName]/[[$pin getMTerm] getName]]
  puts [format "%s %s on %s, %.1f um from the nearest register" [$inst getName] [[$pin getMTerm] getName] \
    [$best getName] \
    [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# An SRAM's clock pin loads its leaf so much that the registers there see
# slow edges, so each SRAM gets a buffer of its own off the leaf. This clocks
# it a little after those registers, which its hold of about 50 ps welcomes.
dict for {name pins} $sram_pins {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name ${name}_clock -net_name ${name}_clock
}

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree balances the top's registers against the partitions' longest clock
# paths, which leaves the partitions' registers early. Delay cells in front of
# each partition's clock pin bring the mean arrival of its registers to that of
# the top's registers: whole cells while it is early by more than half a cell,
# then each cell sized to come nearest at SS and FF.
source $::env(FLOW_DIR)/common/clock_balance.tcl
set partitions [partition_instances]
foreach inst $partitions {
  set pin [get_pins [$inst getName]/clk]
  set step 25.0
  set added 0
  while {$added < 12} {
    set offset [dict get [partition_offsets $inst] slow]
    if {$offset > -$step / 2} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name [$inst getName]_clock_delay \
      -net_name [$inst getName]_clock_delay
    estimate_parasitics -placement
    set step [expr {max(5.0, [dict get [partition_offsets $inst] slow] - $offset)}]
    incr added
  }
  trim_delay_cells $inst {estimate_parasitics -placement}
  refine_delay_chain $inst {estimate_parasitics -placement}
  puts "clock balance [offset_text $inst]"
}
if {[llength $partitions] > 0} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# TIMING REPAIR
# The hold margin covers what flat timing across the levels finds worse
# than the partition alone.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
repair_design
allow_slvt
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
bar_slvt

# The kit's delay cells serve hold repair, though the platform's rule on xp
# cells bars them. Partitions register every port next to its pin, so each
# input bit needs its own few cells, more than the default share of buffers.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells

# A partition's ports are padded for hold to their early budgets, which the constraints give per port
# group from the top's side with a stated margin (Partition budgets, "Budgets at 909 ps"). The constraints
# are read with port_hold_offset at the stage's hold margin, which offsets the margin on the ports, so that
# it pads only the partition's own paths. Until release 1.3 every input took a further 60 ps here, which
# the delay cells turned into up to 285 ps of setup at SS (run C2).
# A delay cell can land on a register's D pin that also ends a long path from another port, so the
# repair keeps the stage's setup margin (run C1).
read_port_hold_sdc $hold_margin
estimate_parasitics -placement
repair_timing -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40
set ::port_hold_offset 0
set_dont_use $delay_cells
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
proc corner_slack {corner kind} {
  set paths [find_timing_paths -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc corner_tns {corner kind} {
  return [format "%.1f" [sta::total_negative_slack -corner $corner -$kind]]
}

proc clock_pin_slew {} {
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
      if {$slew > 60} {
        incr over
      }
    }
  }
  return [format "clock pin slew worst %.1f ps, %d pins over 60 ps" $worst $over]
}

set report [open $::env(REPORTS)/4_cts.rpt w]
puts $report "level $level"
puts $report [format "utilization %.2f %%" [utilization]]
puts $report [clock_pin_slew]
foreach corner {slow fast} {
  puts $report "$corner setup worst [corner_slack $corner max] ps total [corner_tns $corner max] ps"
  puts $report "$corner hold worst [corner_slack $corner min] ps total [corner_tns $corner min] ps"
}
close $report
report_clock_skew > $::env(REPORTS)/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS)/4_cts_hold.rpt

write_verilog $::env(RESULTS)/4_cts.v
write_stage 4_cts
write_sdc $::env(RESULTS)/4_cts.sdc
