# Clock trees of bahia_mcf, timing repair behind them and legal placement

set previous_stage 4_groute
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $flow_root flow common reports.tcl]
keep_port_buffers

# Trees
# clk enters at the south centre and climbs the centre channel to the spine.
# The lanes' clock pins count as sinks with the insertion delay of their
# timing view, so the tree meets the lanes' registers and the top's own
# registers together, not the lane pins.
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_EXTRA_ARGS)
global_connect
detailed_placement

# Lane clock pins
# The tree builder meets the latest register of each lane, the view's
# max_clock_tree_path, which left the top's registers 20 to 40 ps after the
# lanes' mean at SS. Delay cells ahead of the lanes' clock pins close that
# gap, so that the block has one mean clock arrival for its port budgets.
source [file join [file dirname [info script]] clock.tcl]
set lane_delays [balance_lane_clocks slow $::env(LANE_CLOCK_CELLS) $::env(LANE_CLOCK_MAX_CELLS)]
dict for {lane cells} $lane_delays {
  puts "lane clock delay: $lane [lmap cell $cells {get_property [get_cells $cell] ref_name}]"
}

# Port register clocks
# On revision C's first layout the tree left the registers on port paths
# 25 ps before the lanes, and the capture bus inputs missed setup by 13 ps
# after repair, so early leaves get delay buffers. A minimum lead of 0
# leaves the tree as built, as for revision A.
if {$::env(PORT_CLOCK_MIN_LEAD) > 0} {
  for {set round 1} {$round <= $::env(PORT_CLOCK_MAX_CELLS)} {incr round} {
    balance_port_clocks slow $::env(LANE_CLOCK_CELLS) $::env(PORT_CLOCK_MIN_LEAD) $round
  }
}
global_connect

# Port budgets against the built tree
set clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_top_stage 5_cts_tree

# Timing repair
# Setup is repaired with scan_en at 0 and the bit-0 margin held, as after
# placement. Hold is repaired at both corners with scan_en free, so that the
# shift paths get their hold buffers too, and keeps the setup margin.
repair_design
set_case_analysis 0 [get_ports scan_en]
reserve_bit_zero $::env(BIT_ZERO_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$setup_repair_args
reserve_bit_zero 0
unset_case_analysis [get_ports scan_en]
with_hold_cells {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
check_placement
global_connect

# Checks
estimate_parasitics -placement
check_constraints [file join $::env(REPORTS_DIR) 5_cts_constraints.txt]
check_supplies {VDD VSS} 0
report_top_stage 5_cts

write_db [file join $::env(RESULTS_DIR) 5_cts.odb]
