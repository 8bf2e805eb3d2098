source $::env(FLOW_DIR)/common/floorplan.tcl
read_stage 2_floorplan

# GLOBAL PLACEMENT
# The placer holds the target density in each bin of the area that macros and
# partitions leave free, so the target is set twenty points over the cells'
# share of that area. Cells then spread out from the macro pins and partition
# pins instead of packing there.
proc free_area_share {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set area [master_area [$inst getMaster]]
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [expr {$cells / ($core_area - $macros)}]
}
set density [expr {min(0.9, [free_area_share] + 0.20)}]
puts [format "global placement density %.2f" $density]
global_placement -timing_driven -density $density
write_stage 3_1_global_place
