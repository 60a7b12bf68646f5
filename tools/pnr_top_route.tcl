# laypnr hook of the top, sourced by flow/bahia_mcf/7_route.tcl after the
# detailed route (POST_DETAIL_ROUTE_TCL): timing repair on extracted wires

# The port paths at the die's edges extract 20 to 40 ps slower than their
# global routes foretold, so setup and hold are repaired once more on the
# extracted wires, and the touched nets routed again. scan_en is held at 0
# as in the earlier setup repairs, and the bit-0 margin is kept.
set_case_analysis 0 [get_ports scan_en]
reserve_bit_zero $::env(BIT_ZERO_MARGIN)
set routed_repair_args {}
if {[llength $setup_repair_args]} {
  lappend routed_repair_args -repair_args $setup_repair_args
}
# Its hold rounds take the same cells as the earlier hold repairs
# (HOLD_REPAIR_DONT_USE), which then holds for its setup rounds too.
with_hold_cells {
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    {*}$routed_repair_args \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}
reserve_bit_zero 0
unset_case_analysis [get_ports scan_en]

# Markers left by the repair's own routing, in the stage's report
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
