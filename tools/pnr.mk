# Layout of the lane partition mcf_lane with laypnr, included by the top Makefile.
# The top's targets are in pnr_top.mk.

LANE_PNR_THREADS ?= 8
LANE_FLOW := flow/mcf_lane
LANE_LAYOUT := build/mcf_lane/layout
LANE_NETLIST ?= build/mcf_lane/synth/mcf_lane.v
LANE_SDC ?= constraints/mcf_lane_func.sdc

LANE_SCRIPTS := $(LANE_FLOW)/config.tcl $(LANE_FLOW)/load.tcl \
                $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))
LANE_VIEWS := build/mcf_lane/views

# The tree builder trades skew for slack unless it has a bound.
LANE_CTS_ARGS ?= -max_skew 25

# Revision C adds its outline here (OUTLINE_DEF)
LANE_EXTRA_ENV ?=

LANE_ENV := $(LANE_EXTRA_ENV) RESULTS_DIR=$(abspath $(LANE_LAYOUT)) \
            REPORTS_DIR=$(abspath $(LANE_LAYOUT))/reports \
            SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) \
            SDC_FILE=$(abspath $(LANE_SDC)) \
            CTS_EXTRA_ARGS="$(LANE_CTS_ARGS)"

# laypnr STAGE: the stage's log stays beside its database, and a failing stage
# shows its last lines.
define run_lane_stage
	@mkdir -p $(LANE_LAYOUT)/reports
	$(LANE_ENV) laypnr -threads $(LANE_PNR_THREADS) -no_splash -exit $(LANE_FLOW)/$(1).tcl \
	  > $(LANE_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(LANE_LAYOUT)/$(1).log; exit 1; }
endef

.PHONY: lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-check lane-picture

lane-floorplan: $(LANE_LAYOUT)/1_floorplan.odb
lane-place: $(LANE_LAYOUT)/2_place.odb
lane-cts: $(LANE_LAYOUT)/3_cts.odb
lane-route: $(LANE_LAYOUT)/5_route.odb
lane-final: $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/final.gds $(LANE_LAYOUT)/reports/final.png
lane-views: $(LANE_VIEWS)/mcf_lane.lef $(LANE_VIEWS)/mcf_lane_slow.lib \
            $(LANE_VIEWS)/mcf_lane_typical.lib $(LANE_VIEWS)/mcf_lane_fast.lib
lane-picture: $(LANE_LAYOUT)/reports/2_place.png $(LANE_LAYOUT)/reports/final.png

$(LANE_LAYOUT)/1_floorplan.odb $(LANE_LAYOUT)/1_floorplan.def &: $(LANE_NETLIST) $(LANE_SDC) constraints/mcf_lane_common.tcl \
                                $(LANE_SCRIPTS) $(LANE_FLOW)/1_floorplan.tcl $(LANE_FLOW)/pdn.tcl
	$(call run_lane_stage,1_floorplan)

$(LANE_LAYOUT)/2_place.odb $(LANE_LAYOUT)/2_place.def &: $(LANE_LAYOUT)/1_floorplan.odb $(LANE_FLOW)/2_place.tcl
	$(call run_lane_stage,2_place)

$(LANE_LAYOUT)/3_cts.odb: $(LANE_LAYOUT)/2_place.odb $(LANE_FLOW)/3_cts.tcl flow/common/reports.tcl
	$(call run_lane_stage,3_cts)

$(LANE_LAYOUT)/4_groute.odb: $(LANE_LAYOUT)/3_cts.odb $(LANE_FLOW)/4_groute.tcl
	$(call run_lane_stage,4_groute)

$(LANE_LAYOUT)/5_route.odb: $(LANE_LAYOUT)/4_groute.odb $(LANE_FLOW)/5_route.tcl
	$(call run_lane_stage,5_route)

$(LANE_LAYOUT)/final.odb $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/final.v $(LANE_LAYOUT)/reports/6_final.metrics &: $(LANE_LAYOUT)/5_route.odb \
                                                                      $(LANE_FLOW)/6_final.tcl
	$(call run_lane_stage,6_final)

# GDS
# KLayout streams the DEF with the kit's cells merged. Its technology file
# names the LEFs relative to the DEF's folder, so it is written there.
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
# Streams carry the time of writing in their date records; zeroing them
# makes a GDS the same bytes each time the same layout is streamed.
GDS_DATES := python3 $(abspath flow/common/gds_dates.py)

LANE_CELL_GDS := $(foreach vt,R L SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_LEFS := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(LANE_PLATFORM)/lef/fakeregfile_128x64.lef

$(LANE_LAYOUT)/klayout.lyt: $(LANE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LANE_LEFS) --reference-dir $(LANE_LAYOUT)

# The SRAMs have no layout of their own, so their cells may stay empty.
$(LANE_LAYOUT)/final.gds: $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mcf_lane -rd in_def=$(abspath $<) \
	  -rd in_files="$(LANE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(LANE_LAYOUT))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LANE_LAYOUT)/final_gds.log 2>&1 || { tail -n 30 $(LANE_LAYOUT)/final_gds.log; exit 1; }
	$(GDS_DATES) $@ >> $(LANE_LAYOUT)/final_gds.log 2>&1 || { rm -f $@; tail -n 5 $(LANE_LAYOUT)/final_gds.log; exit 1; }

# Views for the top
# Each timing view is written in a session with its corner alone, from the
# constraints without drivers, since with several corners loaded every view
# gets the slow corner's clock to output.
define run_lane_view
	@mkdir -p $(LANE_VIEWS)
	$(LANE_ENV) VIEWS_DIR=$(abspath $(LANE_VIEWS)) CORNERS=$(1) MCF_TIMING_VIEW=1 VIEWS_LEF=$(2) \
	  laypnr -threads $(LANE_PNR_THREADS) -no_splash -exit $(LANE_FLOW)/views.tcl \
	  > $(LANE_VIEWS)/$(1).log 2>&1 || { tail -n 30 $(LANE_VIEWS)/$(1).log; exit 1; }
endef

$(LANE_VIEWS)/mcf_lane_slow.lib $(LANE_VIEWS)/mcf_lane.lef &: $(LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_lane_view,slow,1)

$(LANE_VIEWS)/mcf_lane_typical.lib: $(LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_lane_view,typical,0)

$(LANE_VIEWS)/mcf_lane_fast.lib: $(LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_lane_view,fast,0)

# Floorplan and scan targets of the placed lane; fails on any miss
lane-check: $(LANE_LAYOUT)/2_place.odb flow/checks/lane_targets.tcl
	FLOORPLAN_DEF=$(abspath $(LANE_LAYOUT))/1_floorplan.def PLACED_DEF=$(abspath $(LANE_LAYOUT))/2_place.def \
	  laypnr -threads 1 -no_splash -exit flow/checks/lane_targets.tcl \
	  > $(LANE_LAYOUT)/lane_targets.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(ok|FAIL|lane targets)' $(LANE_LAYOUT)/lane_targets.log; exit $$status

# openroad draws the pictures, which laypnr cannot
$(LANE_LAYOUT)/reports/%.png: $(LANE_LAYOUT)/%.def flow/common/picture.tcl
	PICTURE_CONFIG=$(LANE_FLOW)/config.tcl PICTURE_DEF=$< PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash \
	  -exit flow/common/picture.tcl > $(LANE_LAYOUT)/$*_picture.log 2>&1 \
	  || { tail -n 30 $(LANE_LAYOUT)/$*_picture.log; exit 1; }
