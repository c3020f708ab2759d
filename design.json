{
  "top": "antigua_rsmp",
  "files": [
    "rtl/rsmp_sync2.sv",
    "rtl/rsmp_clkgate.sv",
    "rtl/rsmp_clock_mux2.sv",
    "rtl/rsmp_rstsync.sv",
    "rtl/rsmp_clkmux.sv",
    "rtl/rsmp_sram.sv",
    "rtl/rsmp_capture.sv",
    "rtl/rsmp_hilbert.sv",
    "rtl/rsmp_cordic.sv",
    "rtl/rsmp_search_divider.sv",
    "rtl/rsmp_search.sv",
    "rtl/rsmp_history.sv",
    "rtl/rsmp_interp_multiply.sv",
    "rtl/rsmp_interp.sv",
    "rtl/rsmp_output.sv",
    "rtl/rsmp_ahb_core.sv",
    "rtl/rsmp_ahb.sv",
    "rtl/antigua_rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_oct",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_lid",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "antigua_rsmp_tb",
    "files": [
      "tb/antigua_rsmp_tb.sv"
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
      "+test=lidar",
      "+test=switch",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=overrun",
      "+test=apply",
      "+test=warmup",
      "+test=power_on",
      "+test=falling",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oct.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
