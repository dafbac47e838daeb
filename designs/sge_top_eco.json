{
  "top": "sge_top",
  "files": [
    "build/eco/src/rtl/sge_pkg.sv",
    "build/eco/src/rtl/sge_clock_gate.sv",
    "build/eco/src/rtl/sge_sram_64x256.sv",
    "build/eco/src/rtl/sge_tile_station.sv",
    "build/eco/src/rtl/sge_tile_pair_fifo.sv",
    "build/eco/src/rtl/sge_tile_pe.sv",
    "build/eco/src/rtl/sge_tile_array.sv",
    "build/eco/src/rtl/sge_tile_accumulate.sv",
    "build/eco/src/rtl/sge_tile_drain.sv",
    "build/eco/src/rtl/sge_tile.sv",
    "build/eco/src/rtl/sge_sram_256x32.sv",
    "build/eco/src/rtl/sge_merge_cursor.sv",
    "build/eco/src/rtl/sge_merge_fetch.sv",
    "build/eco/src/rtl/sge_merge_issue.sv",
    "build/eco/src/rtl/sge_merge_min.sv",
    "build/eco/src/rtl/sge_merge.sv",
    "build/eco/src/rtl/sge_sram_256x128.sv",
    "build/eco/src/rtl/sge_sync.sv",
    "build/eco/src/rtl/sge_reset_sync.sv",
    "build/eco/src/rtl/sge_reset_ctrl.sv",
    "build/eco/src/rtl/sge_ingress.sv",
    "build/eco/src/rtl/sge_window_ctrl.sv",
    "build/eco/src/rtl/sge_dispatch.sv",
    "build/eco/src/rtl/sge_drain.sv",
    "build/eco/src/rtl/sge_egress.sv",
    "build/eco/src/rtl/sge_regs_apb.sv",
    "build/eco/src/rtl/sge_regs_core.sv",
    "build/eco/src/rtl/sge_regs.sv",
    "build/eco/src/rtl/sge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/eco/src/tests/sge_tb.sv"
    ],
    "inc": [
      "build/eco/src/tests"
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
  "model": "build/eco/src/model/sge_model.py",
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
