{
  "top": "qhe_engine",
  "files": [
    "rtl/common/qhe_pkg.sv",
    "rtl/common/qhe_clock_gate.sv",
    "rtl/common/qhe_sram_256x64.sv",
    "rtl/common/qhe_sram_64x256.sv",
    "rtl/common/qhe_sync.sv",
    "rtl/slice/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qhe_engine_tb",
    "files": [
      "model/qhe_model_pkg.sv",
      "tb/engine/qhe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=dp_stall,summary_order",
      "+test=fe_fast",
      "+test=overflow",
      "+test=config,config_rate,top_write_rate,lone_config_frames",
      "+test=missing_marker",
      "+test=resets,fe_reset_flags",
      "+test=random_start +seed=5 +verilator+rand+reset+2",
      "+test=pressure",
      "+test=frozen",
      "+test=merge_release",
      "+test=long_frame +frame_words=10000 +frames=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qhe_model_pkg.sv",
  "macros": [
    "qhe_slice",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qhe_engine/setup.tcl",
    "sdc": [
      "sdc/qhe_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
