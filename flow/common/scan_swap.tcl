source $::env(FLOW_DIR)/common/floorplan.tcl
read_stage 2_1_floorplan

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
global_connect
puts "scan swap: $swapped flops"

set report [open $::env(REPORTS)/2_scan_swap.rpt w]
puts $report "scan flops $swapped"
puts $report [format "utilization %.2f %%" [utilization]]
close $report
write_stage 2_floorplan
