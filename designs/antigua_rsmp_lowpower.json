{
  "top": "antigua_rsmp",
  "files": [
    "build/lowpower/src/rtl/rsmp_sync2.sv",
    "build/lowpower/src/rtl/rsmp_clkgate.sv",
    "build/lowpower/src/rtl/rsmp_clock_mux2.sv",
    "build/lowpower/src/rtl/rsmp_rstsync.sv",
    "build/lowpower/src/rtl/rsmp_clkmux.sv",
    "build/lowpower/src/rtl/rsmp_sram.sv",
    "build/lowpower/src/rtl/rsmp_capture.sv",
    "build/lowpower/src/rtl/rsmp_hilbert.sv",
    "build/lowpower/src/rtl/rsmp_cordic.sv",
    "build/lowpower/src/rtl/rsmp_search_divider.sv",
    "build/lowpower/src/rtl/rsmp_search.sv",
    "build/lowpower/src/rtl/rsmp_history.sv",
    "build/lowpower/src/rtl/rsmp_interp_multiply.sv",
    "build/lowpower/src/rtl/rsmp_interp.sv",
    "build/lowpower/src/rtl/rsmp_output.sv",
    "build/lowpower/src/rtl/rsmp_ahb_core.sv",
    "build/lowpower/src/rtl/rsmp_ahb.sv",
    "build/lowpower/src/rtl/antigua_rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_oct",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/lowpower/src/tb/rsmp_tb_gate_pkg.sv",
      "build/lowpower/src/tb/antigua_rsmp_tb.sv"
    ],
    "inc": [
      "build/lowpower/src/tb"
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
  "model": "build/lowpower/src/model/rsmp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lowpower.mk",
    "sdc": [
      "constraints/fast/oct.sdc"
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
