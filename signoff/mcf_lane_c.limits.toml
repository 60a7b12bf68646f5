# mcf_lane_c: the lane partition of revision C, the 1.23 GHz grade, placed eight times in bahia_mcf_c
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the specification's 26,000 cells of one lane

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.813              # 1.23 GHz at SS, 0.63 V, 100 C: 153.75 MS/s a lane at 8 cycles a sample, above the 153.6 MS/s stream
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5              # the lane's share of 3% per rail, fed at its M5 pins; the top holds 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# the specification's SRAM power at 1.125 GHz, scaled to 1.23 GHz and rounded up
macro_mw = { fakeram_256x128 = 6.6, fakeregfile_128x64 = 3.3 }

# revision A's outline, so that revision C drops into the same place (125.6 x 98.3 um)
[[goal]]
figure = "die_area_um2"
max = 12400
