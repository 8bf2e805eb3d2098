set clock_period 10000.0
set here [file dirname [info script]]
source [file join $here .. clock.sdc]
source [file join $here sram.sdc]

# MODE
# Shift and capture at 10 ns. The scan enable and test mode take no case analysis, so that this mode times
# them from their ports at the shift period: the scan enable into every flop's and clock gate's SE pin, and
# test mode into the SRAMs' chip and write enables.

source [file join $here .. shift_ports.sdc]

# PORTS THAT MEET THE TOP'S PORTS
# The cache and scan ports reach the top's own ports, which take half the period for the chip, so their
# budgets add the top's port buffers and wires, and on the scan ports its hold delay cells. The early
# budgets are those of func, from the table of budgets.sdc.
set_input_delay {*}$outside -max 5100 [get_ports {cache_req_credit cache_rsp_*}]
set_output_delay {*}$outside -max 5100 [get_ports {cache_req_valid cache_req_op* cache_req_addr* cache_req_id* cache_req_beat* cache_req_data*}]
set_input_delay {*}$outside -max 6000 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out*}]
source [file join $here budgets.sdc]
apply_early_budgets $outside $budgets $budget_corner
