set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}

# CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Cells first, so that their picosecond unit is the session's; the SRAM views are in ns.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# PARTITION VIEWS
# Given these, the partitions are timed by their timing views, as in the top's own timing.
if {[info exists ::env(LIBERTY_VIEWS)]} {
  foreach abstract $::env(ABSTRACTS) {
    read_lef $abstract
  }
  foreach view $::env(LIBERTY_VIEWS) {
    read_liberty $view
  }
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
# The partitions keep their hierarchy, so that each one's SPEF can be read under its instance.
link_design -hier $::env(TOP)

# PARASITICS
# Each entry is an instance path, or "-" for the top, and its SPEF.
foreach {path spef} $::env(SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The port budgets count from the registers' mean clock arrival once the tree is built.
if {$::env(PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The partitions' SRAM derates, which the top's constraints leave to them.
foreach sdc $::env(SRAM_SDCS) {
  read_sdc $sdc
}
if {$::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
if {$::env(PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
}

# PARASITIC ANNOTATION
# Every driver that the timer finds without parasitics, or with only part of its loads in them, with its
# cell, whether it has a net and how many loads it drives. Runs without parasitics skip it.
if {$::env(SPEFS) ne ""} {
  report_parasitic_annotation -report_unannotated > $::env(REPORT_STEM)_annotation.rpt
  set channel [open $::env(REPORT_STEM)_annotation.rpt]
  set listing [open $::env(REPORT_STEM)_unannotated.txt w]
  set kind none
  foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set kind unannotated
      puts $line
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set kind partial
      puts $line
    } elseif {[string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        puts $listing "unresolved $name"
        continue
      }
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      set nets [llength [get_nets -quiet -of_objects $pin]]

      # One step also reaches the cell's own outputs through its arcs (a full adder's sum from its carry), which are no loads.
      set loads 0
      foreach reached [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
        if {[string first "[get_full_name $instance]/" [get_full_name $reached]] != 0} {
          incr loads
        }
      }
      puts $listing "$kind $name $cell $nets $loads"
    }
  }
  close $channel
  close $listing
}

# FAILING ENDPOINTS
# Every endpoint with negative setup or hold slack, where FAILING names a file (scripts/endpoint_list.tcl).
if {[info exists ::env(FAILING)]} {
  source [file join [file dirname [file dirname [info script]]] endpoint_list.tcl]
  puts "failing endpoints: [write_failing_endpoints $::env(FAILING)]"
}

# TRACE
# Where TRACE names partition pins, the worst setup and hold path through each, with the clocks expanded.
if {[info exists ::env(TRACE)]} {
  set channel [open $::env(REPORT_STEM)_trace.rpt w]
  foreach name $::env(TRACE) {
    foreach {kind label} {max setup min hold} {
      puts $channel "TRACE $label through $name"
      with_output_to_variable text {
        report_checks -path_delay $kind -through [get_pins $name] -format full_clock_expanded -digits 1
      }
      puts $channel $text
    }
  }
  close $channel
}

# FIGURES
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORT_STEM)_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORT_STEM)_hold.rpt
puts [format "FIGURES setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

# PARTITION PINS
# Worst setup and hold slack through each pin of each partition instance. A
# flat run gives it on the hierarchical pin, a run on the views on the pin of
# the timing view.
# The mean clock arrival that the port delays count from: the top's own
# registers on the views, every register flat.
if {[info exists ::env(PORT_SLACKS)]} {
  puts [format "MEAN_ARRIVAL %.2f" [mean_clock_arrival clk]]
  set channel [open $::env(PORT_SLACKS) w]
  foreach instance $::env(PARTITION_INSTANCES) {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      puts $channel [format "%s %s %s %.2f %.2f" $instance $port [get_property $pin direction] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  close $channel
}
