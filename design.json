{
  "top": "merger",
  "files": [
    "rtl/merger_pkg.sv",
    "rtl/merger_sram_256x64.sv",
    "rtl/merger_sram_256x32.sv",
    "rtl/merger_sram_256x128.sv",
    "rtl/merger_clock_gate.sv",
    "rtl/merger_clock_mux.sv",
    "rtl/merger_sync.sv",
    "rtl/merger_clock_reset.sv",
    "rtl/merger_ingress.sv",
    "rtl/merger_hash.sv",
    "rtl/merger_arbiter.sv",
    "rtl/merger_flow_bank.sv",
    "rtl/merger_release.sv",
    "rtl/merger_merge.sv",
    "rtl/merger_export.sv",
    "rtl/merger_config.sv",
    "rtl/merger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merger_tb",
    "files": [
      "tb/merger_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases +cases=tests/cases/window.hex",
      "+test=cases +cases=tests/cases/timeout.hex",
      "+test=cases +cases=tests/cases/config.hex",
      "+test=cases +cases=tests/cases/export.hex",
      "+test=random +seed=1",
      "+test=reset_half +seed=1",
      "+test=reset_qtr +seed=1",
      "+test=reset_core +seed=1 +verilator+rand+reset+1",
      "+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=takeover +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/merger_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feed_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
