# bahia_mcf constraints common to both modes

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Asynchronous resets
# rst_n and presetn assert at any time and feed only the reset synchronizers,
# which release them on a clock edge of their own domain. Their wires are
# bounded to one functional clk period, and removal is left to the
# synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The APB bridge passes its request and acknowledge through two-flop
# synchronizers and holds address, data and response steady meanwhile. Every
# path between the clocks is bounded to one clk period, well inside the two
# synchronizer cycles, and hold has no meaning between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
