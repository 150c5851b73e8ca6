{
  "top": "prach_occ",
  "files": [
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
    "rtl/occ/prach_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=saturate",
      "+test=framing",
      "+test=abort",
      "+test=stalls",
      "+test=reset",
      "+test=small",
      "+test=overload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_occ/config.mk",
    "sdc": [
      "constraints/prach_occ_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}