source $::env(FLOW_DIR)/common/floorplan.tcl

# VIEW CONSTRAINTS
# The timing view is written without the input driving cells, since a model
# would otherwise count the driver into every arc from its ports.
set view_sdc $::env(RESULTS)/abstract_[string tolower $corner].sdc
set source [open $::env(SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target

read_stage $::env(ABSTRACT_STAGE) $view_sdc
set level [[ord::get_db_block] getName]

# LAYOUT AND TIMING VIEWS
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$level.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $::env(RESULTS)/${level}_$view.lib
