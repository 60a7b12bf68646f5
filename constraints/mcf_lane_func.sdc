# mcf_lane in functional mode

# Clock
# Revision C sets its own period before reading this file.
if {![info exists clk_period]} {
  set clk_period 889
}
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] mcf_lane_common.tcl]

# Test mode
# scan_en is low in functional use. The layout flow sets MCF_FREE_SCAN_ENABLE
# to 1 and leaves it free, so that repair sees the shift paths too.
if {!([info exists ::env(MCF_FREE_SCAN_ENABLE)] && $::env(MCF_FREE_SCAN_ENABLE))} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Lane edge
# Every lane input is launched by a register of the top and every output is
# captured by one, except on the config ring, which runs from one lane's
# output register straight into the next lane's input register. Each lane
# side gets 302 ps, for clock to output and the port buffer at an output, or
# the port buffer, hold buffers and setup at an input. The top gets the rest
# of the cycle after uncertainty: 560 ps at 889 ps, enough for the 450 um
# from the west edge to the far lanes, and 258 ps of wire for a ring hop from
# one lane to the next. At 813 ps the top has 484 ps and a ring hop 182 ps.
set lane_side 302
set top_side [expr {$clk_period - 27 - $lane_side}]
set from_top [get_ports {rst_n smp_* slot_* fade_* board_lag* chain_pos* psum_in_* cfg_in_*}]
set to_top [get_ports {psum_out_* cfg_out_*}]
set_input_delay {*}$clk_edge -max $top_side $from_top
set_input_delay {*}$clk_edge -min 0 $from_top
set_output_delay {*}$clk_edge -max $top_side $to_top
set_output_delay {*}$clk_edge -min 0 $to_top

# Lane number
# The top ties lane_id to a constant at every instance, so its paths never
# switch. They get a bound of one period in place of a budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]

# Scan
# Scan ports get 40% of the period in both modes.
set scan_side [expr {ceil(0.4 * $clk_period)}]
set_input_delay {*}$clk_edge -max $scan_side [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max $scan_side [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
