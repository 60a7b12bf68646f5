# Derivative D, the tall outline: revision C's top netlist and hardened lanes
# in a new top layout, in build/d, included by the top Makefile.
#
# The layout runs the top rules of pnr_top.mk in a make of its own. D's own
# floorplan and placement scripts stand in flow/bahia_mcf_d and take the
# place of the common ones; its settings are read ahead of the common ones.

D := build/d
D_TOP_SDC := constraints/bahia_mcf_d_func.sdc
D_TOP_LAYOUT := $(D)/bahia_mcf/layout
D_POWER_FILE := signoff/bahia_mcf_d_power.toml

.PHONY: d-top-floorplan d-top-grid d-top-place d-top-groute d-top-cts d-top-route d-top-final d-top-pictures

D_TOP_MAKE = $(MAKE) --no-print-directory TOP_LAYOUT=$(D_TOP_LAYOUT) TOP_PLAN_FLOW=flow/bahia_mcf_d \
             TOP_LANE_VIEWS=$(C_LANE_VIEWS) TOP_NETLIST=$(C)/bahia_mcf/synth/bahia_mcf.v TOP_SDC=$(D_TOP_SDC) \
             TOP_LANE_CLOCK=$(C_LANE_LAYOUT)/reports/6_final.metrics TOP_LANE_GDS=$(C_LANE_LAYOUT)/final.gds \
             TOP_EXTRA_ENV="PLAN_SETTINGS=$(abspath flow/bahia_mcf_d/settings.tcl)" \
             TOP_PNR_SETTINGS="$(D_PNR_SETTINGS)" TOP_POWER_FILE=$(D_POWER_FILE)

# Setup repair on D's global routes stalled on a scan output whose delay lies
# mostly inside a lane, with the input ends that it could close left short,
# so the repair is told to go on to the ends within reach.
D_PNR_SETTINGS := set_signoff_parts -noise_cures 0; set_opt_config -close_reachable 1

D_TOP_INPUTS := $(C)/bahia_mcf/synth/bahia_mcf.v c-lane-views

d-top-floorplan: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-floorplan
d-top-grid: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-grid
d-top-place: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-place
d-top-groute: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-groute
d-top-cts: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-cts
d-top-route: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-route
d-top-final: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-final
d-top-pictures: $(D_TOP_INPUTS)
	$(D_TOP_MAKE) top-pictures
