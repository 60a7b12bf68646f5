# Layout of the top level bahia_mcf with laypnr, included by the top Makefile

TOP_PNR_THREADS ?= 6
TOP_FLOW := flow/bahia_mcf
TOP_LAYOUT := build/bahia_mcf/layout
TOP_NETLIST ?= build/bahia_mcf/synth/bahia_mcf.v
TOP_LANE_VIEWS ?= build/mcf_lane/views
TOP_LANE_CLOCK ?= build/mcf_lane/layout/reports/6_final.metrics
TOP_SDC ?= constraints/bahia_mcf_func.sdc
TOP_POWER_FILE ?= signoff/bahia_mcf_power.toml
# Revision C adds its outline and bit-0 reserve here
TOP_EXTRA_ENV ?=

# A derivative's own floorplan and placement scripts stand in a folder of
# their own and take the place of the common stage of the same name.
TOP_PLAN_FLOW ?= $(TOP_FLOW)
top_stage_script = $(firstword $(wildcard $(TOP_PLAN_FLOW)/$(1).tcl) $(TOP_FLOW)/$(1).tcl)

TOP_SCRIPTS := $(addprefix $(TOP_FLOW)/,config.tcl load.tcl reports.tcl fences.tcl place_repair.tcl 1_floorplan.tcl 3_place.tcl 4_groute.tcl) \
               $(addprefix flow/common/,platform.tcl checks.tcl scan.tcl spares.tcl reports.tcl) \
               $(filter-out $(TOP_FLOW)/%,$(wildcard $(TOP_PLAN_FLOW)/*.tcl))
TOP_INPUTS := $(TOP_NETLIST) $(TOP_SDC) constraints/bahia_mcf_func.sdc constraints/bahia_mcf_common.tcl \
              $(TOP_LANE_VIEWS)/mcf_lane.lef $(TOP_LANE_VIEWS)/mcf_lane_slow.lib $(TOP_LANE_VIEWS)/mcf_lane_fast.lib

# The tree builder trades skew for slack unless it has a bound.
TOP_CTS_ARGS ?= -max_skew 30

# laypnr's repair buffers nets over the lanes against crosstalk, which no
# sign-off limit asks for. On the first global route with the real lanes
# that took 12,485 buffers and left the spine overflowing.
TOP_PNR_SETTINGS ?= set_signoff_parts -noise_cures 0

TOP_ENV := $(TOP_EXTRA_ENV) NUM_CORES=$(TOP_PNR_THREADS) \
           RESULTS_DIR=$(abspath $(TOP_LAYOUT)) \
           SDC_FILE=$(abspath $(TOP_SDC)) \
           SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
           LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
           LANE_CLOCK_REPORT=$(abspath $(TOP_LANE_CLOCK)) \
           ADDITIONAL_LEFS=$(abspath $(TOP_LANE_VIEWS))/mcf_lane.lef \
           PNR_SETTINGS="$(TOP_PNR_SETTINGS)" \
           CTS_EXTRA_ARGS="$(TOP_CTS_ARGS)" \
           POST_DETAIL_ROUTE_TCL=$(abspath tools/pnr_top_route.tcl)

# laypnr STAGE
define run_top_stage
	@mkdir -p $(TOP_LAYOUT)
	$(TOP_ENV) laypnr -threads $(TOP_PNR_THREADS) -no_splash -exit $(call top_stage_script,$(1)) \
	  > $(TOP_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/$(1).log; exit 1; }
endef

# openroad draws the pictures, which laypnr cannot
define draw_top_pictures
	$(TOP_ENV) PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_PNR_THREADS) -no_splash \
	  -exit $(TOP_FLOW)/picture.tcl > $(TOP_LAYOUT)/$(1)_picture.log 2>&1 \
	  || { tail -n 30 $(TOP_LAYOUT)/$(1)_picture.log; exit 1; }
endef

.PHONY: top-floorplan top-grid top-place top-groute top-cts top-route top-final top-power top-pictures

top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-grid: $(TOP_LAYOUT)/2_grid.odb
top-place: $(TOP_LAYOUT)/3_place.odb
top-groute: $(TOP_LAYOUT)/4_groute.odb
top-cts: $(TOP_LAYOUT)/5_cts.odb
top-route: $(TOP_LAYOUT)/7_route.odb
top-final: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds $(TOP_POWER_FILE)
top-power: $(TOP_POWER_FILE)
top-pictures: $(TOP_LAYOUT)/reports/3_place_cells.png $(TOP_LAYOUT)/reports/4_groute_congestion.png \
              $(TOP_LAYOUT)/reports/final_cells.png

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_INPUTS) $(TOP_SCRIPTS)
	$(call run_top_stage,1_floorplan)

$(TOP_LAYOUT)/2_grid.odb: $(TOP_LAYOUT)/1_floorplan.odb $(TOP_FLOW)/2_grid.tcl
	$(call run_top_stage,2_grid)

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_grid.odb
	$(call run_top_stage,3_place)

$(TOP_LAYOUT)/1_floorplan.def: $(TOP_LAYOUT)/1_floorplan.odb
$(TOP_LAYOUT)/3_place.def $(TOP_LAYOUT)/3_place.v: $(TOP_LAYOUT)/3_place.odb

$(TOP_LAYOUT)/4_groute.odb: $(TOP_LAYOUT)/3_place.odb
	$(call run_top_stage,4_groute)

$(TOP_LAYOUT)/reports/3_place_cells.png $(TOP_LAYOUT)/reports/3_place_cells_small.png &: \
    $(TOP_LAYOUT)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(call draw_top_pictures,3_place)

$(TOP_LAYOUT)/reports/4_groute_congestion.png: $(TOP_LAYOUT)/4_groute.odb $(TOP_FLOW)/picture.tcl
	$(call draw_top_pictures,4_groute)

$(TOP_LAYOUT)/5_cts.odb: $(TOP_LAYOUT)/4_groute.odb $(TOP_FLOW)/5_cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_LANE_CLOCK)
	$(call run_top_stage,5_cts)

$(TOP_LAYOUT)/6_groute.odb: $(TOP_LAYOUT)/5_cts.odb $(TOP_FLOW)/6_groute.tcl
	$(call run_top_stage,6_groute)

$(TOP_LAYOUT)/7_route.odb: $(TOP_LAYOUT)/6_groute.odb $(TOP_FLOW)/7_route.tcl tools/pnr_top_route.tcl
	$(call run_top_stage,7_route)

# A plan folder with a cell selection on the routed database (at TT) feeds
# it to its own final stage.
TOP_FINAL_INPUTS := $(if $(wildcard $(TOP_PLAN_FLOW)/7_eco_select.tcl),$(TOP_LAYOUT)/7_eco_cells.txt)

$(TOP_LAYOUT)/7_eco_cells.txt: $(TOP_LAYOUT)/7_route.odb $(TOP_PLAN_FLOW)/7_eco_select.tcl
	CORNERS=typical $(TOP_ENV) laypnr -threads $(TOP_PNR_THREADS) -no_splash -exit $(TOP_PLAN_FLOW)/7_eco_select.tcl \
	  > $(TOP_LAYOUT)/7_eco_select.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/7_eco_select.log; exit 1; }

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v &: $(TOP_LAYOUT)/7_route.odb $(TOP_FLOW)/8_final.tcl \
    $(TOP_FLOW)/final_views.tcl $(TOP_FINAL_INPUTS) $(wildcard $(TOP_PLAN_FLOW)/8_final.tcl)
	$(call run_top_stage,8_final)

# GDS
# KLayout streams the DEF with the kit's cells and the lanes' own GDS merged.
# Its technology file names the LEFs relative to the DEF's folder, so it is
# written there. The lanes' SRAMs have no layout, so their cells may stay empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LANE_GDS ?= build/mcf_lane/layout/final.gds
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(abspath $(TOP_LANE_VIEWS))/mcf_lane.lef

$(TOP_LAYOUT)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_LANE_VIEWS)/mcf_lane.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_LAYOUT)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/klayout.lyt $(TOP_LANE_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bahia_mcf -rd in_def=$(abspath $<) \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(TOP_LANE_GDS))" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP_LAYOUT))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_LAYOUT)/final_gds.log; exit 1; }
	$(GDS_DATES) $@ >> $(TOP_LAYOUT)/final_gds.log 2>&1 || { rm -f $@; tail -n 5 $(TOP_LAYOUT)/final_gds.log; exit 1; }

# Power sources for the sign-off's drop analysis, on the bump pattern
$(TOP_POWER_FILE): $(TOP_LAYOUT)/final.def $(TOP_FLOW)/bumps.tcl
	$(TOP_ENV) BUMPS_FILE=$(abspath $@) laypnr -threads 1 -no_splash -exit $(TOP_FLOW)/bumps.tcl \
	  > $(TOP_LAYOUT)/bumps.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/bumps.log; exit 1; }

# Static drop after the tree and before routing, on the bump list that the
# sign-off reads, with each lane at the power of its own sign-off run
TOP_LANE_REPORT ?= build/signoff/mcf_lane/report.json
TOP_BUMPS ?= signoff/bahia_mcf_power.toml
TOP_DROP := $(TOP_LAYOUT)/drop_placed
SUPPLY_VOLTAGE := 0.7

.PHONY: top-drop-placed
top-drop-placed: $(TOP_LAYOUT)/5_cts.odb $(TOP_FLOW)/drop_placed.tcl $(TOP_BUMPS)
	@mkdir -p $(TOP_DROP)
	@power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(TOP_LANE_REPORT)) || { echo "top-drop-placed: no lane power in $(TOP_LANE_REPORT)"; exit 1; }; \
	echo "each lane at $$power mW from $(TOP_LANE_REPORT)"; \
	$(TOP_ENV) CORNERS=typical LANE_POWER_MW=$$power SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) \
	  POWER_SOURCES_FILE=$(abspath $(TOP_BUMPS)) DROP_DIR=$(abspath $(TOP_DROP)) \
	  laypnr -threads $(TOP_PNR_THREADS) -no_splash -exit $(TOP_FLOW)/drop_placed.tcl \
	  > $(TOP_DROP)/drop.log 2>&1 || { tail -n 30 $(TOP_DROP)/drop.log; exit 1; }
	@grep -i -A6 "drop\|IR" $(TOP_DROP)/drop.log | tail -n 40

$(TOP_LAYOUT)/reports/final_cells.png $(TOP_LAYOUT)/reports/final_cells_small.png &: \
    $(TOP_LAYOUT)/final.def $(TOP_FLOW)/picture.tcl
	$(call draw_top_pictures,final)
