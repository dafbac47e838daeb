{
  "top": "sge_top",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sram_64x256.sv",
    "rtl/sge_tile_station.sv",
    "rtl/sge_tile_pair_fifo.sv",
    "rtl/sge_tile_pe.sv",
    "rtl/sge_tile_array.sv",
    "rtl/sge_tile_accumulate.sv",
    "rtl/sge_tile_drain.sv",
    "rtl/sge_tile.sv",
    "rtl/sge_sram_256x32.sv",
    "rtl/sge_merge_cursor.sv",
    "rtl/sge_merge_fetch.sv",
    "rtl/sge_merge_issue.sv",
    "rtl/sge_merge_min.sv",
    "rtl/sge_merge.sv",
    "rtl/sge_sram_256x128.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_reset_ctrl.sv",
    "rtl/sge_ingress.sv",
    "rtl/sge_window_ctrl.sv",
    "rtl/sge_dispatch.sv",
    "rtl/sge_drain.sv",
    "rtl/sge_egress.sv",
    "rtl/sge_regs_apb.sv",
    "rtl/sge_regs_core.sv",
    "rtl/sge_regs.sv",
    "rtl/sge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tests/sge_tb.sv"
    ],
    "inc": [
      "tests"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=stalls",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=review",
      "+test=apb_snapshot",
      "+test=apb_unmapped"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "sge_tile",
    "sge_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sge_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
