{
  "top": "bahia_mcf",
  "files": [
    "build/b1/rtl/lib/*.sv",
    "build/b1/rtl/lane/*.sv",
    "build/b1/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.813, "target_ns": 0.813},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bahia_mcf_tb",
    "files": [
      "build/c/tree/model/mcf_model_pkg.sv",
      "build/c/tree/tb/bahia_mcf_tb.sv"
    ],
    "inc": ["build/c/tree/tb"],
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
      "+test=status +seed=9",
      "+test=low_clamp +seed=10",
      "+test=gap_delays +seed=11",
      "+test=converter_rate +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/c/tree/model/mcf_model_pkg.sv",
  "macros": ["mcf_lane", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/bahia_mcf/config.tcl", "sdc": ["constraints/bahia_mcf_c_func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
