# A clock that exists and an input port that does not.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 600 -clock clk [get_ports req_nonexistent]
