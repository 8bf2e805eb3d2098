# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The chip's delays count from a register of the top, whose clock shares only the trunk of the tree with the
# bank's registers. The derates on the rest of both clock paths take about 40 ps each way at FF, which the
# early budgets of the spine and cache ports leave to the top. Where the top's register captures from the
# bank's, at SS they took up to 53 ps, so the release and cache request outputs leave the top 60 ps.
set early -40
set early_out -60

# SPINE: LANES, RESPONSE, RELEASES, MBIST, RESET
set spine_inputs [get_ports {rst_n bank_index* req0_* req1_* rsp_credit release_in_* mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker}]
set spine_outputs [get_ports {req_credit cache_error mbist_fail*}]
set release_outputs [get_ports {release_valid release_id*}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min $early $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min $early $spine_outputs
set_output_delay {*}$outside -max 600 $release_outputs
set_output_delay {*}$outside -min $early_out $release_outputs

# RESPONSES
# The top's merge decodes rsp_valid into its lane choice and credit counters in the same cycle, so the
# response outputs leave the bank 230 ps and the top 740 ps.
set response_outputs [get_ports {rsp_valid rsp_op* rsp_tag* rsp_data*}]
set_output_delay {*}$outside -max 740 $response_outputs
set_output_delay {*}$outside -min $early $response_outputs

# CACHE PORT
# The slice budgets plus 40 ps for the top's port buffer and its two stubs, and 40 ps for the derates on the
# clock paths of the chip's reference register and the bank's registers.
set cache_inputs [get_ports {cache_req_credit cache_rsp_*}]
set cache_outputs [get_ports {cache_req_valid cache_req_op* cache_req_addr* cache_req_id* cache_req_beat* cache_req_data*}]
set_input_delay {*}$outside -max 480 $cache_inputs
set_input_delay {*}$outside -min $early $cache_inputs
set_output_delay {*}$outside -max 480 $cache_outputs
set_output_delay {*}$outside -min $early_out $cache_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
