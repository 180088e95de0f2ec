{
  "top": "louver_src",
  "files": [
    "rtl/louver_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/bin_sram.sv",
    "rtl/dest_sram.sv",
    "rtl/bank_ingress.sv",
    "rtl/bin_manager.sv",
    "rtl/op_unit.sv",
    "rtl/fp32_add.sv",
    "rtl/apply_pipeline.sv",
    "rtl/load_drain_lane.sv",
    "rtl/louver_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/ingress_port.sv",
    "rtl/butterfly_switch.sv",
    "rtl/spine_pipe.sv",
    "rtl/ld_port.sv",
    "rtl/louver_src.sv"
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
      "tb/louver_model.sv",
      "tb/louver_tb.sv"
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
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/louver_model.sv",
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
