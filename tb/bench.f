rtl/riu_pkg.sv
rtl/riu_clock_gate.sv
rtl/riu_sram_256x128.sv
rtl/riu_sram_256x34.sv
rtl/riu_regfile_64x64.sv
rtl/riu_station.sv
rtl/fab_buffer.sv
rtl/fab_ingress.sv
rtl/fab_dispatch.sv
rtl/fab_config.sv
rtl/fab_egress.sv
rtl/riu_fabric.sv
rtl/bank_queue.sv
rtl/bank_pending.sv
rtl/bank_pipe.sv
rtl/bank_line.sv
rtl/bank_mbist.sv
rtl/riu_bank.sv
rtl/riu_xbar.sv
rtl/riu_merge.sv
rtl/riu_mbist.sv
rtl/riu_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/riu_sram_fault_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeregfile_64x64.sv
tb/riu_ref_pkg.sv
tb/riu_bench_pkg.sv
tb/riu_router_model.sv
tb/riu_slice_model.sv
tb/riu_tb.sv
