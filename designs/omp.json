{
  "top": "omp",
  "files": [
    "rtl/omp_clock_gate.sv",
    "rtl/omp_sync.sv",
    "rtl/omp_sram_512x32.sv",
    "rtl/omp_sram_512x16.sv",
    "rtl/omp_sram_64x64.sv",
    "rtl/omp_link.sv",
    "rtl/omp_intake.sv",
    "rtl/omp_result_fifo.sv",
    "rtl/omp_ahb.sv",
    "rtl/omp_residual.sv",
    "rtl/omp_lane_control.sv",
    "rtl/omp_lane.sv",
    "rtl/omp_argmax.sv",
    "rtl/omp_refit.sv",
    "rtl/omp_sequencer.sv",
    "rtl/omp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "omp_tb",
    "files": [
      "tb/omp_tb_pkg.sv",
      "tb/omp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=edge",
      "+test=limit",
      "+test=randdict",
      "+test=passthru",
      "+test=credits",
      "+test=disable",
      "+test=hreset",
      "+test=rreset",
      "+test=ahb",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/omp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/omp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Matching pursuit channel estimator: energy-efficient design",
      "Multi-access receiver: area and power estimates"
    ]
  }
}
