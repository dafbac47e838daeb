{
  "top": "sge_merge",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sram_256x32.sv",
    "rtl/sge_merge_cursor.sv",
    "rtl/sge_merge_fetch.sv",
    "rtl/sge_merge_issue.sv",
    "rtl/sge_merge_min.sv",
    "rtl/sge_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_sram_64x256.sv",
      "rtl/sge_tile_station.sv",
      "rtl/sge_tile_pair_fifo.sv",
      "rtl/sge_tile_pe.sv",
      "rtl/sge_tile_array.sv",
      "rtl/sge_tile_accumulate.sv",
      "rtl/sge_tile_drain.sv",
      "rtl/sge_tile.sv",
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
      "rtl/sge_top.sv",
      "tests/sge_tb.sv"
    ],
    "inc": [
      "tests"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_merge",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sge_merge.sdc"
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
