set clock_period 1000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]
source [file join $here sram.sdc]

# The scan enable and test mode stay free here, so that layout repairs the shift paths for hold at the functional clock.
source [file join $here ports.sdc]
