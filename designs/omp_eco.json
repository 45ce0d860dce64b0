{
  "top": "omp",
  "files": [
    "build/omp_eco/rtl/omp_clock_gate.sv",
    "build/omp_eco/rtl/omp_sync.sv",
    "build/omp_eco/rtl/omp_sram_512x32.sv",
    "build/omp_eco/rtl/omp_sram_512x16.sv",
    "build/omp_eco/rtl/omp_sram_64x64.sv",
    "build/omp_eco/rtl/omp_link.sv",
    "build/omp_eco/rtl/omp_intake.sv",
    "build/omp_eco/rtl/omp_result_fifo.sv",
    "build/omp_eco/rtl/omp_ahb.sv",
    "build/omp_eco/rtl/omp_residual.sv",
    "build/omp_eco/rtl/omp_lane.sv",
    "build/omp_eco/rtl/omp_argmax.sv",
    "build/omp_eco/rtl/omp_refit.sv",
    "build/omp_eco/rtl/omp_sequencer.sv",
    "build/omp_eco/rtl/omp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
