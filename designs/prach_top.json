{
  "top": "prach_top",
  "files": [
    "rtl/lib/lib_sync.sv",
    "rtl/lib/lib_sync_clear.sv",
    "rtl/lib/lib_reset_sync.sv",
    "rtl/lib/mem_sp32x46.sv",
    "rtl/lib/lib_clock_gate.sv",
    "rtl/lib/mem_tp128x64.sv",
    "rtl/lib/mem_sp64x28.sv",
    "rtl/occ/occ_frame.sv",
    "rtl/occ/occ_select.sv",
    "rtl/occ/occ_input.sv",
    "rtl/occ/occ_accum.sv",
    "rtl/occ/occ_carry_save.sv",
    "rtl/occ/occ_window.sv",
    "rtl/occ/occ_sort.sv",
    "rtl/occ/occ_detect.sv",
    "rtl/occ/occ_report.sv",
    "rtl/occ/occ_ctrl.sv",
    "rtl/occ/prach_occ.sv",
    "rtl/top/top_stage.sv",
    "rtl/top/top_slice.sv",
    "rtl/top/top_link.sv",
    "rtl/top/top_arbiter.sv",
    "rtl/top/top_port.sv",
    "rtl/top/top_reset_stage.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_xbar.sv",
    "rtl/top/top_rptmerge.sv",
    "rtl/top/top_thrtab.sv",
    "rtl/top/top_apb.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/prach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_r11",
      "+test=contention_r11",
      "+test=abort_r11+abort_rearm_r11",
      "+test=framing_r11+tail_rearm_r11",
      "+test=fifo_r11+fifo_drain_r11",
      "+test=regs_r11",
      "+test=reset_core_r11+reset_edges_r11",
      "+test=reset_apb_r11",
      "+test=reset_both_r11",
      "+test=overload_r11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prach_model.py",
  "macros": [
    "prach_occ",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_top/config.mk",
    "sdc": [
      "constraints/prach_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
