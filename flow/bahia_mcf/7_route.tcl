# Detailed route of bahia_mcf, antenna check and fill

set clock_tree_built 1
set previous_stage 6_groute
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $flow_root flow common reports.tcl]
keep_port_buffers

# Detailed route
# Signals stay on M2 to M7, so that M1 carries only the cells' own shapes
# and M8 and M9 only the power mesh. Cell pins on M1 are reached by vias.
proc router_markers {drc_file} {
  set markers 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $markers
}

set drc_file [file join $::env(REPORTS_DIR) 7_route_drc.rpt]
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
puts "router markers: [router_markers $drc_file]"

# Repair on extracted wires, where the router offers it. The hook routes
# what it changed again and writes the markers left into the same file.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
set markers [router_markers $drc_file]
puts "router markers at the end: $markers"

# Antennas
set antenna_nets [check_antennas -report_file [file join $::env(REPORTS_DIR) 7_route_antennas.rpt]]

# Fill
# Every row is filled, around the taps, as the kit's layout checks want.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies {VDD VSS} 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 7_route.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_top_stage 7_route
write_db [file join $::env(RESULTS_DIR) 7_route.odb]

if {$markers > 0} {
  error "$markers router markers are left, see $drc_file"
}
if {$antenna_nets > 0} {
  error "$antenna_nets antenna violations are left"
}
