{
  "top": "acr_bank",
  "files": [
    "rtl/acr_sync.v",
    "rtl/acr_reset_sync.v",
    "rtl/acr_clock_gate.v",
    "rtl/acr_sram_512x32.v",
    "rtl/acr_sram_256x32.v",
    "rtl/acr_window.v",
    "rtl/acr_intake.v",
    "rtl/acr_selector.v",
    "rtl/acr_accumulator.v",
    "rtl/acr_est_multiplier.v",
    "rtl/acr_estimator.v",
    "rtl/acr_update_port.v",
    "rtl/acr_counter.v",
    "rtl/acr_regs.v",
    "rtl/acr_ahb_slave.v",
    "rtl/acr_bridge.v",
    "rtl/acr_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acr_bank_tb",
    "files": [
      "tb/acr_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=outlier",
      "+test=bypass",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=indirect",
      "+test=errors",
      "+test=bridge_reset",
      "+test=forget",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/acr_bank/setup.tcl",
    "sdc": [
      "constraints/acr_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
