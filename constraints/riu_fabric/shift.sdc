set clock_period 10000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]
source [file join $here sram.sdc]

# MODE
# Shift and capture at 10 ns. The scan enable and test mode take no case analysis, so that this mode times
# them from their ports at the shift period: the scan enable into every flop's and clock gate's SE pin, and
# test mode into the register files' read and write enables.

source [file join $here .. shift_ports.sdc]

# PORTS THAT MEET THE TOP'S PORTS
# The link and scan ports reach the top's own ports, which take half the period for the chip, so their
# budgets add the top's port buffers, stubs and the clock spread (link, 5,100 ps as the bank's cache ports),
# and on the scan ports its wires across the die (6,000 ps as the bank's). The early budgets are those of
# func.
set_input_delay {*}$outside -max 5100 [get_ports {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}]
set_output_delay {*}$outside -max 5100 [get_ports {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}]
set_input_delay {*}$outside -max 6000 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out*}]
source [file join $here budgets.sdc]
apply_early_budgets $outside $budgets $budget_corner
