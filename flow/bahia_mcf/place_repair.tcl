# Global placement, scan chains, spares, repair and timing of a steered bahia_mcf placement

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Scan chains by location, then spare groups
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_MODULES) 10.0 \
  [file join $::env(REPORTS_DIR) scan_chains.txt]
insert_spare_groups $::env(SPARE_SHARE) $::env(SPARE_GROWTH) $::env(SPARE_REACH) $::env(SPARE_NEAR) clk \
  $::env(SPARE_LAYOUT)

# Port buffers
# Sign-off wants a buffer at every port that switches. Each gets its own,
# which later repairs keep.
buffer_ports

estimate_parasitics -placement
report_top_stage 3_global_place

# Repair and legalize
repair_design
detailed_placement

# Setup is repaired with scan_en at 0. Shift runs at 10 ns, so its paths
# need nothing at this period, while the scan_en tree still gets its buffers
# from repair_design above.
set_case_analysis 0 [get_ports scan_en]
reserve_bit_zero $::env(BIT_ZERO_MARGIN)
repair_timing -setup
reserve_bit_zero 0
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement
report_spares [file join $::env(REPORTS_DIR) spares.txt] $::env(SPARE_SHARE) $::env(SPARE_REACH) \
  $::env(SPARE_NEAR) $::env(SPARE_NEAR_REACH)

estimate_parasitics -placement
check_constraints [file join $::env(REPORTS_DIR) 3_place_constraints.txt]
report_top_stage 3_place

# Supplies of the cells added by this stage
global_connect
check_supplies {VDD VSS} 0

write_db [file join $::env(RESULTS_DIR) 3_place.odb]
write_def [file join $::env(RESULTS_DIR) 3_place.def]
write_verilog [file join $::env(RESULTS_DIR) 3_place.v]
