# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# The budgets of the 909 ps grade, derived from the top's side of every port group on the final layouts of
# release 1.3 (Partition budgets, "Budgets at 909 ps"). The late budget is the top's side with 10 ps of
# margin, and not below half the period, which the test and reset ports keep, rounded up to 5 ps. The
# early budget is the top's side less 10 ps, rounded down to 5 ps, and 0 at most. The top's side holds the
# chip's 550 ps and 500 ps of the link with the top's port buffer and stub, or the top's stations, merge and
# wires, and the spread between the clock of the chip's reference register and the fabric's registers. The
# response credits run to the merge's credit count. The fail flags' station captures on a clock up to
# 39 ps later than the fabric's flag registers.
#   direction  late  early  ports
set budgets {
  in   620  -30  {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}
  out  560  -25  {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}
  out  455    0  {req0_* req1_*}
  in   455    0  {req_credit*}
  in   465    0  {rsp0_* rsp1_*}
  out  585    0  {rsp_credit*}
  in   485    0  {release_valid* release_id*}
  in   455    0  {bank_error*}
  in   455    0  {mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker mbist_done mbist_result*}
  out  455  -50  {mbist_fail*}
  in   455    0  {rst_n}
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
