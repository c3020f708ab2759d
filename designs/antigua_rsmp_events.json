{
  "top": "antigua_rsmp",
  "files": [
    "build/events/src/rtl/rsmp_sync2.sv",
    "build/events/src/rtl/rsmp_clkgate.sv",
    "build/events/src/rtl/rsmp_clock_mux2.sv",
    "build/events/src/rtl/rsmp_rstsync.sv",
    "build/events/src/rtl/rsmp_clkmux.sv",
    "build/events/src/rtl/rsmp_sram.sv",
    "build/events/src/rtl/rsmp_capture.sv",
    "build/events/src/rtl/rsmp_hilbert.sv",
    "build/events/src/rtl/rsmp_cordic.sv",
    "build/events/src/rtl/rsmp_search_divider.sv",
    "build/events/src/rtl/rsmp_search.sv",
    "build/events/src/rtl/rsmp_history.sv",
    "build/events/src/rtl/rsmp_interp_multiply.sv",
    "build/events/src/rtl/rsmp_interp.sv",
    "build/events/src/rtl/rsmp_output.sv",
    "build/events/src/rtl/rsmp_ahb_core.sv",
    "build/events/src/rtl/rsmp_ahb.sv",
    "build/events/src/rtl/antigua_rsmp.sv"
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
      "build/events/src/tb/rsmp_tb_gate_pkg.sv",
      "build/events/src/tb/antigua_rsmp_tb.sv"
    ],
    "inc": [
      "build/events/src/tb"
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
  "model": "build/events/src/model/rsmp_model.py",
  "macros": [
    "sram_1rw1r_32_256_8_sky130"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/altmem.mk",
    "sdc": [
      "constraints/altmem/oct.sdc"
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
