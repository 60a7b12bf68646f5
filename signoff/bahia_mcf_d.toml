# Derivative D: revision C's top netlist and C's signed lanes in the tall
# outline. Its power sources are its own bump pattern, which make
# d-top-final writes from D's final layout.
include = ["signoff/bahia_mcf_d.limits.toml", "signoff/bahia_mcf_d_power.toml"]
design = "designs/bahia_mcf_d.json"

[vars]
lane_views = "build/c/mcf_lane/views"

[files]
synth = "build/c/bahia_mcf/synth/bahia_mcf.v"
def = "build/d/bahia_mcf/layout/final.def"
gds = "build/d/bahia_mcf/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bahia_mcf_d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bahia_mcf_d_shift.sdc"]

# Clocks and resets, which the budgets leave out
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "mcf_lane"
lef = "$lane_views/mcf_lane.lef"
gds = "build/c/mcf_lane/layout/final.gds"
report = "build/signoff/mcf_lane_c/report.json"
lib = { slow = "$lane_views/mcf_lane_slow.lib", typical = "$lane_views/mcf_lane_typical.lib", fast = "$lane_views/mcf_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/b1/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b1/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains by location"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "board resets that assert at any time; each domain releases them through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack"]
reason = "the bridge's four-phase request and acknowledge, single levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.command_addr", "u_apb_bridge.command_write", "u_apb_bridge.command_data",
        "u_apb_bridge.answer_data", "u_apb_bridge.answer_error"]
reason = "the access and its answer are held from before the request or acknowledge rises until it falls, and are read only behind the synchronized handshake"

# The status run's wrong-tag case reads TAG_ERR of the lane at the chain's
# head, which its order decides. This seed puts lane 3 there, where C's draw
# held the flag stuck at 0 (mutant 25). The run's last case, which reads
# every lane's TAG_ERR before and after a clk reset, catches that mutant
# in the design's own runs as well. The bench allows twelve runs, so this run
# stands apart.
[[extra_bench]]
top = "bahia_mcf_tb"
files = ["build/c/tree/model/mcf_model_pkg.sv", "build/c/tree/tb/bahia_mcf_tb.sv"]
plusargs = ["+test=status +seed=5"]

[power]
workload = "test=workload"
# Each lane draws from the top's mesh through its M5 supply pins, at the
# power of its own passing run.
