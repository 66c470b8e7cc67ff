{
  "top": "foyle_det",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_sync.sv",
    "rtl/det_reset_sync.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_sram_512x64.sv",
    "rtl/det_timebase.sv",
    "rtl/det_time_sync.sv",
    "rtl/det_ingress.sv",
    "rtl/det_square.sv",
    "rtl/det_accum.sv",
    "rtl/det_energy.sv",
    "rtl/det_map.sv",
    "rtl/det_scan.sv",
    "rtl/det_cand.sv",
    "rtl/det_cancel.sv",
    "rtl/det_report.sv",
    "rtl/foyle_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "tref_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foyle_det_tb",
    "files": [
      "tb/foyle_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=config",
      "+case=dense",
      "+case=edges",
      "+case=gaps_first",
      "+case=core_reset",
      "+case=tref_reset",
      "+case=both_resets",
      "+case=mixed",
      "+case=list_moves",
      "+case=grid_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foyle_det_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/foyle_det_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}