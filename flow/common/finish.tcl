source $::env(FLOW_DIR)/common/floorplan.tcl
set view_dir $::env(RESULTS)/final
file mkdir $view_dir

# VIEW CONSTRAINTS
# The timing view is written without the input driving cells, since a model
# would otherwise count the driver into every arc from its ports.
set view [string tolower $corner]
set view_sdc $view_dir/view_$view.sdc
set source [open $::env(SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target

# ROUTED LAYOUT
# One corner a session, so that each view gets its own corner's clock to
# output. Port budgets and the clock count from the built tree.
read_layout_views
read_timing_views
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_for_timing $view_sdc
set level [[ord::get_db_block] getName]

# PARTITION VIEWS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$view $view_dir/${level}_$view.lib

# The mean clock arrival of the registers behind the clock pin, which the
# top's tree aims its own registers at, for a range of slews at the pin.
set latency [open $view_dir/${level}_$view.latency w]
foreach slew {0 10 20 30 40 50 60 80} {
  set_input_transition $slew [get_ports clk]
  puts $latency [format "%d %.3f" $slew [mean_clock_arrival clk]]
}
close $latency
