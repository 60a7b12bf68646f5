# bahia_mcf_d: the top level of derivative D, revision C's fabric in a tall outline, with eight mcf_lane_c partitions
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the specification's 16,000 cells of the top's own logic

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.813              # 1.23 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# samples from the converter interface: the outside delay stays the specification's, as pins and neighbours stay
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# board-link chain and capture pass-through bus, the specification's outside delay
[[timing.port]]
name = ["ups_*", "dns_*", "cap_in*", "cap_out*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB3, against pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail, bumps to the lanes' M5 pins; each lane holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

# sustained sample rate of the workload run, millions of samples a second per lane
[[goal]]
figure = "bench_msps"
min = 153.6                    # the converter stream; 153.75 at every slot

# the tall outline for a second chip floorplan: at most 290 um wide, about 1:1.9
[[goal]]
figure = "die_area_um2"
max = 138000
