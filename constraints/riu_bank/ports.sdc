# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# The budgets of the 909 ps grade, derived from the top's side of every port group on the final layouts of
# release 1.3 (Partition budgets, "Budgets at 909 ps"). The late budget is the top's side with 10 ps of
# margin, and not below half the period, which the test and reset ports keep, rounded up to 5 ps. The
# early budget is the top's side less 10 ps, rounded down to 5 ps, and 0 at most: a negative one asks the
# bank to hold its outputs for that long after its register clock and to take inputs that change that
# early, and the layout's hold repair pads the inputs to it. The top's side holds the top's stations, merge
# and wires, or the chip's 400 ps of the cache ports with the top's port buffer and stubs, and the spread
# between the clock of the reference register and the bank's registers. The responses take 680 ps for the
# merge, which decodes rsp_valid into its lane choice and credit counters in the same cycle.
#   direction  late  early  ports
set budgets {
  in   510    0  {req0_* req1_*}
  out  455    0  {req_credit}
  out  680   -5  {rsp_valid rsp_op* rsp_tag* rsp_data*}
  in   455    0  {rsp_credit}
  in   485    0  {release_in_*}
  out  455  -45  {release_valid release_id*}
  in   520    0  {mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker}
  out  475    0  {mbist_fail*}
  out  505    0  {cache_error}
  in   470    0  {rst_n bank_index*}
  out  455  -45  {cache_req_valid cache_req_op* cache_req_addr* cache_req_id* cache_req_beat* cache_req_data*}
  in   470  -35  {cache_req_credit}
  in   475  -35  {cache_rsp_*}
}
# The layout's hold repair sets port_hold_offset to its own hold margin while it repairs, since the early
# budgets hold their margin already: the ports are then padded to the early budgets alone. Every other
# reader, sign-off among them, takes 0.
set hold_offset [expr {[info exists ::port_hold_offset] ? $::port_hold_offset : 0}]
foreach {direction late early names} $budgets {
  set ports [get_ports $names]
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max $late $ports
    set_input_delay {*}$outside -min [expr {$early + $hold_offset}] $ports
  } else {
    set_output_delay {*}$outside -max $late $ports
    set_output_delay {*}$outside -min [expr {$early + $hold_offset}] $ports
  }
}

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
