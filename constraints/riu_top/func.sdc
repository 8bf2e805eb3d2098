set clock_period 1000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]

# MODE
# Functional and MBIST timing: scan shift is off, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The SRAM enables in the partitions follow the logic and the collars, not the scan hold.
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.sdc]
