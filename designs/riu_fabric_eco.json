{
  "top": "riu_fabric",
  "files": [
    "build/eco/src/rtl/riu_pkg.sv",
    "build/eco/src/rtl/riu_clock_gate.sv",
    "build/eco/src/rtl/riu_regfile_64x64.sv",
    "build/eco/src/rtl/fab_buffer.sv",
    "build/eco/src/rtl/fab_ingress.sv",
    "build/eco/src/rtl/fab_dispatch.sv",
    "build/eco/src/rtl/fab_config.sv",
    "build/eco/src/rtl/fab_egress.sv",
    "build/eco/src/rtl/riu_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/rtl/riu_pkg.sv",
      "build/eco/src/rtl/riu_clock_gate.sv",
      "build/eco/src/rtl/riu_station.sv",
      "build/eco/src/rtl/riu_xbar.sv",
      "build/eco/src/rtl/riu_merge.sv",
      "build/eco/src/rtl/riu_mbist.sv",
      "build/eco/src/rtl/riu_sram_256x128.sv",
      "build/eco/src/rtl/riu_sram_256x34.sv",
      "build/eco/src/rtl/bank_queue.sv",
      "build/eco/src/rtl/bank_pending.sv",
      "build/eco/src/rtl/bank_pipe.sv",
      "build/eco/src/rtl/bank_line.sv",
      "build/eco/src/rtl/bank_mbist.sv",
      "build/eco/src/rtl/riu_bank.sv",
      "build/eco/src/rtl/riu_top.sv",
      "build/eco/src/tb/riu_ref_pkg.sv",
      "build/eco/src/tb/riu_bench_pkg.sv",
      "build/eco/src/tb/riu_router_model.sv",
      "build/eco/src/tb/riu_slice_model.sv",
      "build/eco/src/tb/riu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_fabric",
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
      "+test=config,cache_error",
      "+test=backpressure,credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/riu_fabric/flow.sdc"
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
