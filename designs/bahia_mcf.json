{
  "top": "bahia_mcf",
  "files": [
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bahia_mcf_tb",
    "files": [
      "model/mcf_model_pkg.sv",
      "tb/bahia_mcf_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=order_step_swap +seed=2",
      "+test=gaps +seed=3",
      "+test=two_board +seed=4",
      "+test=taps +seed=5",
      "+test=clk_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=saturate +seed=8",
      "+test=status +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcf_model_pkg.sv",
  "macros": ["mcf_lane", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/bahia_mcf/config.tcl", "sdc": ["constraints/bahia_mcf_func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
