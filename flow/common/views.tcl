source $::env(FLOW_DIR)/common/platform.tcl
set view_dir $::env(VIEWS)
set work_dir $::env(RESULTS)/views
file mkdir $view_dir $work_dir
set view [string tolower $corner]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

# VIEW CONSTRAINTS
# As for the partitions' final views, the driving cells are left out, since the
# timing model would otherwise count the driver into every arc from its ports.
# A mode's timing view is written from that mode's constraints. The model
# writer drops exceptions with -through or -to, so the ports of a full false
# path -to are collected here and lose their arcs in the written view. Any
# other such exception stops the session, because the view would time it as a
# real path.
set view_sdc $work_dir/view_[expr {$mode eq "" ? "" : "${mode}_"}]$view.sdc
set source [open $::env(SDC)]
set target [open $view_sdc w]
set false_outputs {}
set dropped {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  if {[regexp {^\s*set_false_path\s+-to\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> ports]} {
    lappend false_outputs {*}$ports
  } elseif {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\M.*\s-(to|through)\M} $line]} {
    lappend dropped $line
  }
  puts $target $line
}
close $source
close $target
if {$mode ne "" && [llength $dropped]} {
  error "the $mode timing view would leave out: [join $dropped {; }]"
}

# ROUTED LAYOUT
read_layout_views
read_timing_views
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wire_values
set level [[ord::get_db_block] getName]

# The views carry the open extraction's parasitics, which equal sign-off's. The router's own extraction read
# the top's tree up to 12.9 ps earlier, which put the views up to 14.2 ps off flat timing (run record R2.2).
set open_spef $::env(RESULTS)/6_final_rcx.spef
if {![file readable $open_spef]} {
  error "views: no open extraction at $open_spef"
}
read_spef $open_spef

# TIMING VIEW OF A MODE
# A mode session writes its timing view only. The corner session writes the
# parasitics, and in the slow corner the netlists and the top's abstract, whose
# partitions are the final ones that the top was built with.
if {$mode ne ""} {
  set model $work_dir/${level}_${mode}_$view.lib
  write_timing_model -library_name ${level}_${mode}_$view $model
  set false_pins {}
  foreach port [get_ports -quiet $false_outputs] {
    lappend false_pins [get_full_name $port]
  }

  # Arcs of the false path ports left out
  set source [open $model]
  set target [open $view_dir/${level}_${mode}_$view.lib w]
  set pin ""
  set skip 0
  set removed 0
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {$skip == 0 && [lsearch -exact $false_pins $pin] >= 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      incr removed
      set skip 1
      continue
    }
    if {$skip > 0} {
      incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  puts "timing view $mode $corner: $removed arcs of [llength $false_pins] false path ports left out"
} else {
  file copy -force $open_spef $view_dir/${level}_$view.spef
  if {$corner eq "SS"} {
    write_verilog $view_dir/$level.v
    write_verilog -include_pwr_gnd $view_dir/${level}_pg.v
    if {[info exists ::env(WRITE_ABSTRACT)]} {
      write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    }
  }
}
