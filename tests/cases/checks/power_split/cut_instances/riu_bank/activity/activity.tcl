set "::so::activity(u_data_ram0.u_macro.clk)" {2.1978e+09 0.5}
set "::so::activity(u_data_ram1.u_macro.clk)" {2.1978e+09 0.5}
set "::so::activity(u_data_ram2.u_macro.clk)" {2.1978e+09 0.5}
set "::so::activity(u_data_ram3.u_macro.clk)" {2.1978e+09 0.5}
set "::so::activity(u_tag_ram.u_macro.clk)" {2.1978e+09 0.5}
