# The cell that drives the clock pin of the bank's first data array takes 450 ps, so that its read data
# leaves that much later. With ideal clocks the check would not see it.
set macro_clock [get_pins u_data_ram0.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $macro_clock] -filter "direction == output"]
set buffer [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $driver 450
