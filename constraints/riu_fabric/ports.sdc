# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# The table of constraints/riu_fabric/budgets.sdc: the late budget in every mode but shift, and the early budget
# of the session's corner in every mode.
set here [file dirname [info script]]
source [file join $here budgets.sdc]
foreach {direction late early_ss early_ff names} $budgets {
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max $late [get_ports $names]
  } else {
    set_output_delay {*}$outside -max $late [get_ports $names]
  }
}
apply_early_budgets $outside $budgets $budget_corner

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
