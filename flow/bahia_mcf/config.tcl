# bahia_mcf layout settings by stage; make can override any of them

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common platform.tcl]

# A derivative's own settings, read first so that they win
if {[info exists ::env(PLAN_SETTINGS)] && $::env(PLAN_SETTINGS) ne ""} {
  source $::env(PLAN_SETTINGS)
}

# Design
env_default DESIGN_NAME bahia_mcf
env_default RESULTS_DIR [file join $flow_root build bahia_mcf layout]
env_default REPORTS_DIR [file join $::env(RESULTS_DIR) reports]
env_default SYNTH_NETLIST_FILES [file join $flow_root build bahia_mcf synth bahia_mcf.v]
env_default SDC_FILE [file join $flow_root constraints bahia_mcf_func.sdc]

# Lane abstract: LEF and one timing view a corner (mcf_lane_slow.lib, mcf_lane_fast.lib)
env_default LANE_VIEWS [file join $flow_root build mcf_lane views]
env_default ADDITIONAL_LEFS [file join $::env(LANE_VIEWS) mcf_lane.lef]

# Nets that the revision B1 change rewires. Repair must leave them and their
# drivers as synthesis wrote them.
env_default B1_NETS {
  u_crossbar.sat_low_i u_crossbar.sat_high_i u_crossbar.dns_bit0_i
  u_crossbar.sat_low_q u_crossbar.sat_high_q u_crossbar.dns_bit0_q
}

# scan_en stays free in the layout, so that repair also sees the shift paths.
set ::env(MCF_FREE_SCAN_ENABLE) 1

# Floorplan
# Channels beside and between the lanes (um)
env_default EDGE_CHANNEL_X 5.0
env_default EDGE_CHANNEL_Y 10.0
env_default COLUMN_CHANNEL 10.0
env_default SPINE_HEIGHT 30.0
# Core margin: 20 sites and 4 rows
env_default CORE_MARGIN 1.08
env_default MACRO_ROWS_HALO_X 0.5
env_default MACRO_ROWS_HALO_Y 0.54

# Power grid: most cuts in a row of an M5 to M8 stack
env_default GRID_STACK_CUTS 6
env_default GRID_CORE_STACK_CUTS 2
# M8 and M9 straps: pitch of one rail and offset (um)
env_default GRID_M8_PITCH 3.24
env_default GRID_M8_OFFSET 1.0
env_default GRID_M9_PITCH 4.32
env_default GRID_M9_OFFSET 1.0

# Pins
env_default IO_PLACER_H {M4 M6}
env_default IO_PLACER_V {M5 M7}

# Routing layers
env_default MIN_ROUTING_LAYER M2
env_default MAX_ROUTING_LAYER M7
env_default MIN_CLK_ROUTING_LAYER M4

# Scan
# Clock port, then the scan port bits of its chains
env_default SCAN_CHAINS {clk {4} pclk {5}}
env_default SCAN_SYNC_MODULES {mcf_sync mcf_reset_sync}

# Placement
env_default PLACE_DENSITY 0.6
env_default SETUP_UNCERTAINTY 27
env_default BIT_ZERO_MARGIN 100
env_default SPARE_SHARE 0.02
env_default SPARE_GROWTH 1.3
env_default SPARE_REACH 30.0
# Groups go over the spine and channels alone, not on a lattice over the lanes
env_default SPARE_LAYOUT rows
env_default SPARE_NEAR {net u_crossbar.dns_bit0_i net u_crossbar.dns_bit0_q}
env_default SPARE_NEAR_REACH 15.0

# Clock tree
# Clock wires are estimated on M5, as in the lane, and the tree is built from
# the lane's buffers. The lanes' own trees take about 300 ps at SS, which the
# tree builder reads from their timing views, so the top's registers come
# that much after the lane pins. Every level of the top's tree adds about
# 45 ps on top of that, and the derates turn 10% of the whole latency into
# hold at each port. Large leaf clusters keep the tree shallow: on one
# placement the lane's 24 sinks in 20 um put the top's registers at 780 ps
# at SS, and 48 in 60 um at 620 ps.
env_default CTS_WIRE_LAYER M5
env_default CTS_BUF_LIST {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
env_default CTS_CLUSTER_SIZE 48
env_default CTS_CLUSTER_DIAMETER 60
env_default CTS_MAX_SLEW 45
env_default CTS_EXTRA_ARGS {}
# The lanes' registers are met at their mean, which the lane's final report
# gives by corner. A lane that leads the top's registers by more than this
# (ps) gets delay cells ahead of its clock pin.
env_default LANE_CLOCK_REPORT [file join $::env(LANE_VIEWS) .. layout reports 6_final.metrics]
env_default LANE_CLOCK_MIN_LEAD 6
env_default LANE_CLOCK_CELLS {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
env_default LANE_CLOCK_MAX_CELLS 2
# A leaf of the tree whose port registers lead the top's mean by this much
# (ps) gets a delay buffer, up to PORT_CLOCK_MAX_CELLS in a row. Revision A
# was built without (0).
env_default PORT_CLOCK_MIN_LEAD 0
env_default PORT_CLOCK_MAX_CELLS 2
# The same step again on the first global routes behind the tree (ps); 0
# leaves it out, as for revisions A to C.
env_default PORT_CLOCK_ROUTED_LEAD 0
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, on the stage's load before
# any wire is estimated. 1 reads them again on the first global routes, so
# that repair there works against the register that the sign-off will pick.
# 0 leaves it out, as for revisions A and B1 and derivative D.
env_default PORT_REFERENCE_ROUTED 0

# Repair after the tree (ps)
# Hold repair keeps the setup margin too. With 10 ps, and none kept by the
# hold repair, its buffers on three capture bus inputs came to 13 ps of
# setup short once the sign-off extracted the routed wires.
env_default SETUP_SLACK_MARGIN 25
env_default HOLD_SLACK_MARGIN 5
# Behind the tree, a level whose constraints read MCF_INPUT_HOLD_RESERVE
# lowers the minimum input delay of its clk inputs by INPUT_HOLD_RESERVE
# (ps), so that hold repair pads them by that much more (load.tcl). 0 leaves
# the constraints as they are, as for revisions A and B1.
env_default INPUT_HOLD_RESERVE 0
# Cells barred from hold repair alone, on top of DONT_USE_CELLS (load.tcl).
# A hold buffer on a port path costs its delay at SS in setup for what it
# gives at FF in hold. In the kit's tables (10 ps input slew, 5.76 fF) a
# BUFx4 gives 0.54 of its SS delay at FF in RVT and 0.59 in LVT, so LVT
# buffers pad the same hold for 8% less setup on paths that are all
# padding. Empty leaves the choice to the repair (RVT buffers), as for
# revisions A and B1.
env_default HOLD_REPAIR_DONT_USE {}
# 1 holds the port buffers from repair behind the tree (load.tcl)
env_default KEEP_PORT_BUFFERS 0

# Global route
env_default ROUTING_LAYER_ADJUSTMENT 0.25
# Detailed routing starts only from global routes within these slacks (ps)
env_default ROUTE_SETUP_LIMIT -10
env_default ROUTE_HOLD_LIMIT -3

# Repair on extracted wires after the detailed route (ps)
# The sign-off's own extraction and mean clock arrival read the port paths up
# to 20 ps worse than the flow's, so setup keeps that much in hand.
env_default ROUTED_SETUP_MARGIN 25
env_default ROUTED_HOLD_MARGIN 6

# Detailed route and fill
env_default DETAILED_ROUTE_END_ITERATION 64
env_default FILL_CELLS [concat {*}[lmap vt $::env(ASAP7_USE_VT) {
  list FILLER_ASAP7_75t_[asap7_vt_tag $vt] FILLERxp5_ASAP7_75t_[asap7_vt_tag $vt]
}]]

# Power sources
# Bumps stand on a VDD and VSS checkerboard of this pitch (um), so that bumps
# of one rail are about 50 um apart, and feed the M9 straps under their pads.
env_default BUMP_PITCH 35.0
env_default BUMP_PAD 16.0
env_default BUMP_LAYER M9
# The sign-off takes a feed point as a 1.6 um square, so points 1.6 um apart
# tile the strap under the pad.
env_default BUMP_FEED_STEP 1.6
# Revisions A to C count whole pitches on the die, centred. A filled outline
# takes every whole pad that fits, and its rows can be slid over the lanes.
env_default BUMP_FILL 0
env_default BUMP_ALIGN_LANES 0
