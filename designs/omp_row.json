{
  "top": "omp_row",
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
    "rtl/omp.sv",
    "rtl/omp_row.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "omp_row_tb",
    "files": ["tb/omp_row_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steering",
      "+test=randdict",
      "+test=sparse",
      "+test=last127",
      "+test=credits",
      "+test=queue",
      "+test=passthru",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/omp_model.py",
  "macros": [
    "omp",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/row/row.mk", "sdc": ["constraints/omp_row_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Matching pursuit channel estimator: energy-efficient design",
    "Multi-access receiver: area and power estimates"
  ]}
}
