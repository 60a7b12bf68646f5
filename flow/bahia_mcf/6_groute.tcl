# Global route of bahia_mcf behind the clock tree, and timing repair on its wires

set clock_tree_built 1
set previous_stage 5_cts
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $flow_root flow common reports.tcl]
keep_port_buffers

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 6_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
if {$::env(PORT_REFERENCE_ROUTED)} {
  read_top_constraints
}
report_top_stage 6_groute_first

# Port register clocks on global routes
# The tree's placement estimate can leave whole leaves of port registers
# early once the clock is routed. A level that sets PORT_CLOCK_ROUTED_LEAD
# delays them again here, against routed wires, with the rounds after the
# tree's.
if {$::env(PORT_CLOCK_ROUTED_LEAD) > 0} {
  source [file join [file dirname [info script]] clock.tcl]
  set clock_routed 1
  global_route -start_incremental
  for {set round 1} {$round <= $::env(PORT_CLOCK_MAX_CELLS)} {incr round} {
    balance_port_clocks slow $::env(LANE_CLOCK_CELLS) $::env(PORT_CLOCK_ROUTED_LEAD) \
      [expr {$::env(PORT_CLOCK_MAX_CELLS) + $round}]
  }
  global_route -end_incremental
  set clock_routed 0
  global_connect
  estimate_parasitics -global_routing
  report_top_stage 6_groute_clock
}

# Timing repair on global routes
global_route -start_incremental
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
global_route -end_incremental
check_placement
global_connect
estimate_parasitics -global_routing

# Checks
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_groute_antennas.rpt]
check_supplies {VDD VSS} 0
set figures [report_top_stage 6_groute]

# Detailed routing is worth its time only from routes that nearly meet timing
foreach corner $::env(CORNERS) {
  foreach {kind limit} [list setup $::env(ROUTE_SETUP_LIMIT) hold $::env(ROUTE_HOLD_LIMIT)] {
    set slack [dict get $figures ${corner}_${kind}_wns_ps]
    if {$slack < $limit} {
      error "$kind slack at $corner is $slack ps on global routes, under $limit ps"
    }
  }
}

write_db [file join $::env(RESULTS_DIR) 6_groute.odb]
