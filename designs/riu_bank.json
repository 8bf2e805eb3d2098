{
  "top": "riu_bank",
  "files": [
    "rtl/riu_pkg.sv",
    "rtl/riu_clock_gate.sv",
    "rtl/riu_sram_256x128.sv",
    "rtl/riu_sram_256x34.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_pending.sv",
    "rtl/bank_pipe.sv",
    "rtl/bank_line.sv",
    "rtl/bank_mbist.sv",
    "rtl/riu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "riu_tb",
    "files": [
      "rtl/riu_pkg.sv",
      "rtl/riu_clock_gate.sv",
      "rtl/riu_station.sv",
      "rtl/riu_xbar.sv",
      "rtl/riu_merge.sv",
      "rtl/riu_mbist.sv",
      "rtl/riu_regfile_64x64.sv",
      "rtl/fab_buffer.sv",
      "rtl/fab_ingress.sv",
      "rtl/fab_dispatch.sv",
      "rtl/fab_config.sv",
      "rtl/fab_egress.sv",
      "rtl/riu_fabric.sv",
      "rtl/riu_top.sv",
      "tb/riu_ref_pkg.sv",
      "tb/riu_bench_pkg.sv",
      "tb/riu_router_model.sv",
      "tb/riu_slice_model.sv",
      "tb/riu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=stuck,faults",
      "+test=ordering",
      "+test=pending,write_ids",
      "+test=eviction",
      "+test=reset",
      "+test=config",
      "+test=backpressure,credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/riu_bank/flow.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
