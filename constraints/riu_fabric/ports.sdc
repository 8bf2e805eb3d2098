# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The budgets are derived from the top's side as measured on the release 1.2 layouts (Partition budgets,
# "Fabric budgets from the top's side"). Late: the chip's port delay or the top's stations and merge, the
# top's port buffer and stub, and the spread between the clock of the chip's reference register and the
# fabric's registers, with a margin of 10 ps. Early: the same spread at the fast and slow corners, which
# the top's port buffer and stub give back only in part.

# FABRIC LINK
# The chip's 550 ps and 500 ps, 20 ps for the top's port buffer and stub, 36 ps for the clock spread and
# 10 ps of margin, rounded up to 5 ps. The early budget covers the spread at -40 ps.
set link_inputs [get_ports {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}]
set link_outputs [get_ports {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}]
set_input_delay {*}$outside -max 620 $link_inputs
set_input_delay {*}$outside -min -40 $link_inputs
set_output_delay {*}$outside -max 570 $link_outputs
set_output_delay {*}$outside -min -40 $link_outputs

# SPINE: LANES, RESPONSES, RELEASES, MBIST, RESET
# The top's side of these runs takes at most 536 ps of the 600, with the clock terms, except the response
# credits, where the merge's credit count takes 608.5 ps: 620 ps with the margin. The fail flags' station
# needs them held for 33.9 ps, 43.9 ps with the margin, so they take -60 ps as the bank's release outputs;
# the other spine ports take the bank's -40 ps.
set spine_inputs [get_ports {rst_n req_credit* rsp0_* rsp1_* release_valid* release_id* bank_error* mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker mbist_done mbist_result*}]
set spine_outputs [get_ports {req0_* req1_*}]
set credit_outputs [get_ports {rsp_credit*}]
set fail_outputs [get_ports {mbist_fail*}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min -40 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min -40 $spine_outputs
set_output_delay {*}$outside -max 620 $credit_outputs
set_output_delay {*}$outside -min -40 $credit_outputs
set_output_delay {*}$outside -max 600 $fail_outputs
set_output_delay {*}$outside -min -60 $fail_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
