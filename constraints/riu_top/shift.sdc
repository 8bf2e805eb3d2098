set clock_period 10000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]

# MODE
# Shift and capture at 10 ns. The scan enable and test mode take no case analysis, so that this mode times
# them from their ports at the shift period: the scan enable into every flop's and clock gate's SE pin, and
# test mode into the partitions' SRAM enables.

source [file join $here .. shift_ports.sdc]
