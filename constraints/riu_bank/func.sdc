set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
source [file join $here .. clock.sdc]
source [file join $here sram.sdc]

# MODE
# Functional and MBIST timing: scan shift is off, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The SRAM enables follow the logic and the collars, not the scan hold.
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.sdc]

# SCAN DATA
# scan_in and scan_out carry data only while scan_en is high, and this mode holds scan_en at 0, so every
# scan flop takes its D input. The equivalence check proves it: with scan_en at 0 the stitched netlist
# equals the RTL, which never reads scan_in. The shift mode times both at its 10 ns period.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
