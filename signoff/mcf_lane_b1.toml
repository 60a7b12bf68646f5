include = "signoff/mcf_lane.limits.toml"
design = "designs/mcf_lane_b1.json"

# The synthesized netlist of B1 is revision A's with the same change made
# from spare cell types (make b1-dry-run).
[files]
synth = "build/b1/dry_run/mcf_lane/mcf_lane.v"
def = "build/b1/mcf_lane/layout/final.def"
gds = "build/b1/mcf_lane/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_lane_shift.sdc"]

# Lane edge, against the top's registers (derived in the functional SDC)
[[timing.port]]
name = ["rst_n", "smp_*", "slot_*", "fade_*", "board_lag*", "chain_pos*", "psum_in_*", "cfg_in_*", "psum_out_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The clock, and the lane number, which is tied at the top and bounded by
# set_max_delay
[[timing.port]]
name = ["clk", "lane_id*"]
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
scheme = "static"
from = ["lane_id"]
reason = "the top ties the lane number to a constant at every instance, so it never changes"

# Tap accesses held while the MACs still read the shadow bank, which the
# top never sends, so only a bench of the lane alone reaches them
[[extra_bench]]
top = "mcf_lane_tb"
files = ["model/mcf_model_pkg.sv", "tests/mcf_lane_tb.sv"]
plusargs = ["+seed=1"]

[power]
workload = "test=workload"

# Metal-only change on revision A's routed lane
[frozen]
start = "build/mcf_lane/layout/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]

# No cell is added, removed, moved or resized. The change script itself
# stops at 30 gates a change and at any cell that is no spare.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
