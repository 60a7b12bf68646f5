{
  "top": "mcf_lane",
  "files": [
    "rtl/lib/mcf_clock_gate.sv",
    "rtl/lib/mcf_history_ram.sv",
    "rtl/lib/mcf_tap_ram.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bahia_mcf_tb",
    "files": [
      "rtl/lib/mcf_reset_sync.sv",
      "rtl/lib/mcf_sync.sv",
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcf_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mcf_lane/config.tcl", "sdc": ["constraints/mcf_lane_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
