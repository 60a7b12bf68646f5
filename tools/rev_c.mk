# Revision C, the 1.23 GHz grade: synthesis and layout of both levels from
# B1's patched sources, in build/c, included by the top Makefile.
#
# The layout runs the lane and top rules of pnr.mk and pnr_top.mk in a make
# of its own, with C's netlists, constraints and folders put in. The
# floorplans take revision A's outline and pins from A's floorplan DEF.

C := build/c
C_RTL := $(B1)/rtl
C_LANE_SDC := constraints/mcf_lane_c_func.sdc
C_TOP_SDC := constraints/bahia_mcf_c_func.sdc
C_LANE_LAYOUT := $(C)/mcf_lane/layout
C_LANE_VIEWS := $(C)/mcf_lane/views
C_TOP_LAYOUT := $(C)/bahia_mcf/layout

.PHONY: c-synth c-synth-lane c-synth-top c-lane-place c-lane-cts c-lane-route c-lane-final c-lane-views \
        c-top-place c-top-groute c-top-cts c-top-route c-top-final c-top-pictures c-lane-pictures \
        c-top-drop-placed

# Synthesis
c-synth: c-synth-lane c-synth-top
c-synth-lane: $(C)/mcf_lane/synth/mcf_lane.v
c-synth-top: $(C)/bahia_mcf/synth/bahia_mcf.v

$(C)/mcf_lane/synth/mcf_lane.v: $(SYNTH_SCRIPT) $(B1)/rtl.applied $(C_LANE_SDC) constraints/mcf_lane_func.sdc \
                                constraints/mcf_lane_common.tcl
	$(call run_gatesyn,mcf_lane,$(@D),,rtl=$(C_RTL) sdc=$(C_LANE_SDC))

$(C)/bahia_mcf/synth/bahia_mcf.v: $(SYNTH_SCRIPT) $(B1)/rtl.applied $(C_TOP_SDC) constraints/bahia_mcf_func.sdc \
                                  constraints/bahia_mcf_common.tcl $(wildcard $(C_LANE_VIEWS)/mcf_lane_slow.lib)
	$(call run_gatesyn,bahia_mcf,$(@D),,rtl=$(C_RTL) sdc=$(C_TOP_SDC) lane_view=$(C_LANE_VIEWS)/mcf_lane_slow.lib)

# Lane layout
C_LANE_MAKE = $(MAKE) --no-print-directory LANE_LAYOUT=$(C_LANE_LAYOUT) LANE_VIEWS=$(C_LANE_VIEWS) \
              LANE_NETLIST=$(C)/mcf_lane/synth/mcf_lane.v LANE_SDC=$(C_LANE_SDC) \
              LANE_EXTRA_ENV="OUTLINE_DEF=$(abspath $(LANE_LAYOUT))/1_floorplan.def"

C_LANE_INPUTS := $(LANE_LAYOUT)/1_floorplan.def $(C)/mcf_lane/synth/mcf_lane.v

c-lane-place: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-place
c-lane-cts: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-cts
c-lane-route: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-route
c-lane-final: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-final
c-lane-views: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-final lane-views
c-lane-pictures: $(C_LANE_INPUTS)
	$(C_LANE_MAKE) lane-picture

# Top layout
# The top's lanes are C's, and the dns bit-0 reserve for B1's spare gates is
# zero, since B1's saturator is in C's RTL.
# The project's flat and shift timing count the port budgets from the mean
# over every register, the lanes' included, whose registers come before the
# top's. With no reserve, C's capture bus and board-link inputs missed hold
# there at FF by up to 3.2 ps while the sign-off passed. Behind the tree C's
# inputs get 8 ps of hold reserve (C's constraints read it), hold repair
# pads with LVT buffers, which give the same hold for less setup at SS, and
# setup repair keeps the port buffers.
C_TOP_ENV := BIT_ZERO_MARGIN=0 PORT_CLOCK_MIN_LEAD=15 PORT_REFERENCE_ROUTED=1 \
             INPUT_HOLD_RESERVE=8 HOLD_REPAIR_DONT_USE=BUF*_ASAP7_75t_R KEEP_PORT_BUFFERS=1
C_TOP_MAKE = $(MAKE) --no-print-directory TOP_LAYOUT=$(C_TOP_LAYOUT) TOP_LANE_VIEWS=$(C_LANE_VIEWS) \
             TOP_NETLIST=$(C)/bahia_mcf/synth/bahia_mcf.v TOP_SDC=$(C_TOP_SDC) \
             TOP_LANE_CLOCK=$(C_LANE_LAYOUT)/reports/6_final.metrics TOP_LANE_GDS=$(C_LANE_LAYOUT)/final.gds \
             TOP_EXTRA_ENV="OUTLINE_DEF=$(abspath $(TOP_LAYOUT))/1_floorplan.def $(C_TOP_ENV)" \
             TOP_POWER_FILE=$(C_TOP_LAYOUT)/power_sources.toml

C_TOP_INPUTS := $(TOP_LAYOUT)/1_floorplan.def $(C)/bahia_mcf/synth/bahia_mcf.v c-lane-views

c-top-place: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-place
c-top-groute: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-groute
c-top-cts: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-cts
c-top-route: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-route
c-top-final: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-final
c-top-pictures: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-pictures

# C's lanes at their own signed-off power on A's grid and bumps, before routing
c-top-drop-placed: $(C_TOP_INPUTS)
	$(C_TOP_MAKE) top-drop-placed TOP_LANE_REPORT=build/signoff/mcf_lane_c/report.json
