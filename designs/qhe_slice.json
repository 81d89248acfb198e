{
  "top": "qhe_slice",
  "files": [
    "rtl/common/qhe_pkg.sv",
    "rtl/common/qhe_clock_gate.sv",
    "rtl/common/qhe_sram_256x64.sv",
    "rtl/common/qhe_sram_64x256.sv",
    "rtl/common/qhe_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qhe_slice_tb",
    "files": [
      "model/qhe_model_pkg.sv",
      "tb/slice/qhe_slice_bench.sv",
      "tb/slice/qhe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_bank_tail +seed=2",
      "+test=narrow_peak +seed=3",
      "+test=saturate +seed=4",
      "+test=config +seed=5",
      "+test=res_stall +seed=6",
      "+test=resets +seed=7",
      "+test=random +seed=8",
      "+test=corners +seed=9",
      "+test=full_queue +seed=10",
      "+test=config_rate +seed=11",
      "+test=lone_config +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qhe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qhe_slice/setup.tcl",
    "sdc": [
      "sdc/qhe_slice.func.sdc"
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
