# mcf_lane layout settings by stage; make can override any of them

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common platform.tcl]

# Design
env_default DESIGN_NAME mcf_lane
env_default RESULTS_DIR [file join $flow_root build mcf_lane layout]
env_default REPORTS_DIR [file join $::env(RESULTS_DIR) reports]
env_default SYNTH_NETLIST_FILES [file join $flow_root build mcf_lane synth mcf_lane.v]
env_default SDC_FILE [file join $flow_root constraints mcf_lane_func.sdc]
env_default ADDITIONAL_LEFS [list \
  [file join $::env(PLATFORM_DIR) lef fakeram_256x128.lef] \
  [file join $::env(PLATFORM_DIR) lef fakeregfile_128x64.lef]]
env_default ADDITIONAL_LIBS [list \
  [file join $::env(PLATFORM_DIR) lib NLDM fakeram_256x128.lib] \
  [file join $::env(PLATFORM_DIR) lib NLDM fakeregfile_128x64.lib]]

# scan_en stays free in the layout, so that repair also sees the shift paths.
set ::env(MCF_FREE_SCAN_ENABLE) 1

# Floorplan
env_default CORE_UTILIZATION 54
# The die (um) that the cells gave at 54% at RTL freeze. It is kept, so that
# a later RTL change leaves the lane's footprint and pins, and with them the
# tops' floorplans, as released. Empty finds the outline from the cells again.
env_default DIE_SIZE {125.442 98.28}
# The margin is a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so that the SRAMs, which stand flush with the core edge, have
# their M4 pins on tracks. Off the tracks the router finds no way into them.
env_default CORE_MARGIN 2.16
env_default TAP_SRAM fakeram_256x128
env_default HISTORY_SRAM fakeregfile_128x64
env_default SRAM_PATTERN fake*
env_default MACRO_ROWS_HALO_X 2.0
env_default MACRO_ROWS_HALO_Y 2.0
env_default MACRO_CHANNEL_ROWS 14.0

# Power grid
env_default PDN_TCL [file join $flow_root flow mcf_lane pdn.tcl]
env_default PDN_STRAP_WIDTH 0.12
env_default PDN_STRAP_SPACING 0.072
# The straps stand closer than the platform's 5.4 um. At 5.376 um the placed
# lane's static drop came to 0.68 % against its share of 0.75 %, and at
# 2.688 um to 0.30 %.
env_default PDN_STRAP_PITCH 2.688

# Pins
env_default IO_PLACER_H M4
env_default IO_PLACER_V M5
env_default PIN_EDGE top

# Routing layers
env_default MIN_ROUTING_LAYER M2
env_default MAX_ROUTING_LAYER M5
env_default MIN_CLK_ROUTING_LAYER M4

# Nets that the B1 change cuts into, kept through every repair
env_default ECO_NETS {u_history_write.history_advance}

# Scan
# Clock port, then the scan port bits of its chains
env_default SCAN_CHAINS {clk {0 1 2 3}}
env_default SCAN_SYNC_MODULES {mcf_sync mcf_reset_sync}
env_default SCAN_BAND_HEIGHT 5.0

# Placement
env_default PLACE_DENSITY 0.55

# Spares
env_default SPARE_SHARE 0.02
env_default SPARE_GROWTH 1.3
env_default SPARE_REACH 30.0
env_default SPARE_NEAR {net u_history_write.history_advance}
env_default SPARE_NEAR_REACH 15.0

# Clock tree
# Clock wires are estimated on M5, whose resistance is well under the
# platform's default for clocks, so the tree is not overbuilt for wire that
# the router puts on M4 and M5.
env_default CTS_WIRE_LAYER M5
env_default CTS_BUF_LIST {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
env_default CTS_CLUSTER_SIZE 24
env_default CTS_CLUSTER_DIAMETER 20
env_default CTS_MAX_SLEW 45
env_default SRAM_CLOCK_BUFFER BUFx12_ASAP7_75t_R
env_default CTS_EXTRA_ARGS {}

# Repair after the tree
env_default SETUP_SLACK_MARGIN 10
env_default HOLD_SLACK_MARGIN 5

# Global route
env_default ROUTING_LAYER_ADJUSTMENT 0.25
env_default SRAM_PIN_STRIP_LAYER M5
env_default SRAM_PIN_STRIP 0.1
# Detailed routing starts only from global routes within these slacks (ps)
env_default ROUTE_SETUP_LIMIT -10
env_default ROUTE_HOLD_LIMIT -3

# Detailed route and fill
# Fill is plain filler cells of every flavour in use, without decaps, since
# they go in after routing.
env_default DETAILED_ROUTE_END_ITERATION 64
env_default FILL_CELLS [concat {*}[lmap vt $::env(ASAP7_USE_VT) {
  list FILLER_ASAP7_75t_[asap7_vt_tag $vt] FILLERxp5_ASAP7_75t_[asap7_vt_tag $vt]
}]]
