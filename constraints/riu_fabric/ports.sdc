# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FABRIC LINK
# The top's link budgets plus 60 ps for the top's port buffer, about 30 ps, and its wiring between the
# west pins and the partition.
set link_inputs [get_ports {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}]
set link_outputs [get_ports {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}]
set_input_delay {*}$outside -max 610 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 560 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SPINE: LANES, RESPONSES, RELEASES, MBIST, RESET
set spine_inputs [get_ports {rst_n req_credit* rsp0_* rsp1_* release_valid* release_id* bank_error* mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker mbist_done mbist_result*}]
set spine_outputs [get_ports {req0_* req1_* rsp_credit* mbist_fail*}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
