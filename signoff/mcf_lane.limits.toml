# mcf_lane: the lane partition, hardened once and placed eight times in bahia_mcf
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells of one lane

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5              # the lane's share of 3% per rail, fed at its M5 pins; the top holds 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0 }

# outline at 54% utilization, fixed at RTL freeze (125.6 x 98.3 um)
[[goal]]
figure = "die_area_um2"
max = 12400
