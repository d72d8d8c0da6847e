{
  "top": "corbina_ht",
  "files": [
    "rtl/axil_regs.sv",
    "rtl/band_ctrl.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/corbina_ht.sv",
    "rtl/error_line.sv",
    "rtl/error_loop.sv",
    "rtl/halftone_core.sv",
    "rtl/lane.sv",
    "rtl/mbist.sv",
    "rtl/mem_load.sv",
    "rtl/pr_out.sv",
    "rtl/px_in.sv",
    "rtl/reset_sync.sv",
    "rtl/skew_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/threshold_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corbina_ht_tb",
    "files": [
      "model/ht_model_pkg.sv",
      "tb/corbina_ht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=modes",
      "+test=bist",
      "+test=core_reset +seed=4",
      "+test=axil_reset +seed=5",
      "+test=min_reset +seed=6",
      "+test=malformed",
      "+test=disable",
      "+test=long_page +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ht_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/corbina_ht_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
