set clock_period 10000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]

# MODE
# Scan shift: every clock gate is held open and the chains pass through the scan inputs of the flops.
set_case_analysis 1 [get_ports scan_en]
# The SRAMs in the partitions are black boxes in shift, with chip and write enables held low.
set_case_analysis 1 [get_ports test_mode]

source [file join $here .. shift_ports.sdc]
