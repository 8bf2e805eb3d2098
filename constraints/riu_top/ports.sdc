# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FABRIC LINK
set link_inputs [get_ports {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}]
set link_outputs [get_ports {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# CACHE PORTS
set cache_inputs [get_ports {cache*_req_credit cache*_rsp_*}]
set cache_outputs [get_ports {cache*_req_valid cache*_req_op* cache*_req_addr* cache*_req_id* cache*_req_beat* cache*_req_data*}]
set_input_delay {*}$outside -max 400 $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set_output_delay {*}$outside -max 400 $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# RESET, TEST AND MBIST
set test_inputs [get_ports {rst_n scan_en test_mode scan_in* bist_start}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
