lassign $argv level result_dir threads sdc partitions
set sources [lrange $argv 5 end]
set platform $env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The list comes from the make include: slow corner cells first, then the SRAM views.
read_liberty $env(SYNTH_LIBERTY)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_220121a.lef]

# CELLS
# Flops stay on kinds with a scan twin (DFFHQN to SDFH), because layout swaps them after the floorplan.
# DFFHQx4 has no twin. Clock gates come only from the wrapper, whose SE pin is driven by scan_en.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Keep every register of the RTL under its name and in its polarity, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
set_thread_count $threads
set boxes {}
foreach partition $partitions { lappend boxes -blackbox $partition }
read_rtl -top $level {*}$boxes {*}$sources
read_sdc -read_dir [file dirname [file dirname $sdc]] -read_dir /opt/signoff $sdc

# SYNTHESIS
file delete -force $result_dir/stages
synthesize -stages $result_dir/stages

# RESULTS
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells.txt
report_estimate > $result_dir/synth_estimate.txt
write_netlist $result_dir/1_synth.v
