# A clock and a delay on every port but one output (cache_error), which leaves exactly one endpoint free.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 500 -clock clk [all_inputs -no_clocks]
foreach port [all_outputs] {
  if {[get_full_name $port] ne "cache_error"} {
    set_output_delay 500 -clock clk $port
  }
}
