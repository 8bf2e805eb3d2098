set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
source [file join $here .. clock.sdc]
source [file join $here sram.sdc]

# The scan enable and test mode get no case analysis here, so that layout repairs the shift paths for hold.
source [file join $here ports.sdc]

# TEST PORTS
# Setup from scan_en and test_mode is not timed at the functional clock here: the func and mbist modes hold
# both at 0 by case analysis, and the shift mode times them at its 10 ns period. Hold stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The scan data ports carry data only in shift, which its own mode times at 10 ns. Hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
