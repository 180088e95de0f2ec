{
  "top": "louver_src",
  "files": [
    "build/eco1/src/rtl/louver_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_clock_gate.sv",
    "build/eco1/src/rtl/bin_sram.sv",
    "build/eco1/src/rtl/dest_sram.sv",
    "build/eco1/src/rtl/bank_ingress.sv",
    "build/eco1/src/rtl/bin_manager.sv",
    "build/eco1/src/rtl/op_unit.sv",
    "build/eco1/src/rtl/fp32_add.sv",
    "build/eco1/src/rtl/apply_pipeline.sv",
    "build/eco1/src/rtl/load_drain_lane.sv",
    "build/eco1/src/rtl/louver_bank.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/cdc_handshake.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/cfg_regs.sv",
    "build/eco1/src/rtl/ingress_port.sv",
    "build/eco1/src/rtl/butterfly_switch.sv",
    "build/eco1/src/rtl/spine_pipe.sv",
    "build/eco1/src/rtl/ld_port.sv",
    "build/eco1/src/rtl/louver_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "louver_tb",
    "files": [
      "build/eco1/src/tb/louver_model.sv",
      "build/eco1/src/tb/louver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=load_drain",
      "+test=int_ops",
      "+test=fp_ops",
      "+test=thresholds",
      "+test=backpressure",
      "+test=out_of_range",
      "+test=r14",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=apply_exit",
      "+test=workload",
      "+test=supersteps_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/louver_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "louver_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/louver_src/config.mk",
    "sdc": [
      "constraints/louver_src.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
