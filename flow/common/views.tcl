source $::env(FLOW_DIR)/common/platform.tcl
set view_dir $::env(VIEWS)
set work_dir $::env(RESULTS)/views
file mkdir $view_dir $work_dir
set view [string tolower $corner]

# VIEW CONSTRAINTS
# As for the partitions' final views, the driving cells are left out, since the
# timing model would otherwise count the driver into every arc from its ports.
set view_sdc $work_dir/view_$view.sdc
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
read_layout_views
read_timing_views
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wire_values
set level [[ord::get_db_block] getName]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $view_dir/${level}_$view.spef

# NETLISTS AND ABSTRACT
# Written once, in the slow corner's session. The partitions' abstracts and
# timing views are the final ones that the top was built with.
if {$corner eq "SS"} {
  write_verilog $view_dir/$level.v
  write_verilog -include_pwr_gnd $view_dir/${level}_pg.v
  if {[info exists ::env(WRITE_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  }
}

# TIMING VIEW
if {[info exists ::env(WRITE_ABSTRACT)]} {
  write_timing_model -library_name ${level}_$view $view_dir/${level}_$view.lib
}
