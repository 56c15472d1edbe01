{
  "top": "rfe",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe.sv",
    "rtl/rfe_cmd.sv",
    "rtl/rfe_split.sv",
    "rtl/rfe_tag.sv",
    "rtl/rfe_tagmem.sv",
    "rtl/rfe_mtrk.sv",
    "rtl/rfe_issue.sv",
    "rtl/rfe_fill.sv",
    "rtl/rfe_dbank.sv",
    "rtl/rfe_datamem.sv",
    "rtl/rfe_xbar.sv",
    "rtl/rfe_out.sv",
    "rtl/rfe_icg.sv"
  ],
  "inc": [],
  "defines": ["RFE_LP"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rfe_tb",
    "files": [
      "rtl/macros/fakeregfile_32x46.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "tb/unit/ICGx1_ASAP7_75t_R.sv",
      "tb/rfe_ref_pkg.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=subpic",
      "+test=chroma",
      "+test=cold",
      "+test=tracker",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=slot_reuse",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rfe_ref_pkg.sv",
  "macros": ["fakeregfile_32x46", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rfe_lp_func.sdc", "constraints/rfe_lp_shift.sdc"]},
  "goal": {"figure": "bench_luma16_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
