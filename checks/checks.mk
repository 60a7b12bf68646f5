# Shift timing with scan_en free and flat timing, in OpenSTA on the routed netlists

TIMING_THREADS ?= 2
TIMING_CORNERS ?= ss ff
TIMING_OUT := build/checks

TIMING_LANE_NETLIST ?= build/mcf_lane/layout/final.v
TIMING_LANE_SPEF ?= build/mcf_lane/layout/final.spef
TIMING_TOP_NETLIST ?= build/bahia_mcf/layout/final.v
TIMING_TOP_SPEF ?= build/bahia_mcf/layout/final.spef
TIMING_LANE_SHIFT_SDC ?= constraints/mcf_lane_shift.sdc
TIMING_TOP_SHIFT_SDC ?= constraints/bahia_mcf_shift.sdc
TIMING_TOP_FUNC_SDC ?= constraints/bahia_mcf_func.sdc

TIMING_LANE_INPUTS := $(TIMING_LANE_NETLIST) $(TIMING_LANE_SPEF)
TIMING_TOP_INPUTS := $(TIMING_LANE_INPUTS) $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF)

# run_timing SCRIPT NAME INPUTS SETTINGS
# One session for each corner, side by side. The layouts are taken as they
# stand and nothing is rebuilt. Each corner's summary is shown, or the end of
# its log where the script stopped early.
define run_timing
	@for file in $(3); do \
	  test -f $$file || { echo "$(2): no $$file"; exit 1; }; \
	done
	@mkdir -p $(TIMING_OUT)/$(2)
	@pids=""; \
	for corner in $(TIMING_CORNERS); do \
	  $(4) TIMING_CORNER=$$corner TIMING_OUT=$(TIMING_OUT)/$(2)/$$corner \
	    sta -no_init -no_splash -threads $(TIMING_THREADS) -exit $(1) \
	    > $(TIMING_OUT)/$(2)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_OUT)/$(2)/$$corner.log; \
	  echo; \
	  if grep -Eq '^(shift|flat) timing of .*: (PASS|FAIL)' $$log; then \
	    sed -n '/^\(shift\|flat\) timing of [^:]*$$/,$$p' $$log; \
	  else \
	    tail -n 20 $$log; echo "$(2) at $$corner stopped, see $$log"; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: shift-timing shift-timing-lane shift-timing-top flat-timing

shift-timing: shift-timing-lane shift-timing-top

shift-timing-lane: checks/shift_timing.tcl checks/parasitics_once.tcl
	$(call run_timing,checks/shift_timing.tcl,shift_timing/mcf_lane,$(TIMING_LANE_INPUTS) $(TIMING_LANE_SHIFT_SDC),\
	  TIMING_LEVEL=mcf_lane TIMING_SDC=$(TIMING_LANE_SHIFT_SDC) \
	  TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF))

shift-timing-top: checks/shift_timing.tcl checks/parasitics_once.tcl
	$(call run_timing,checks/shift_timing.tcl,shift_timing/bahia_mcf,$(TIMING_TOP_INPUTS) $(TIMING_TOP_SHIFT_SDC),\
	  TIMING_LEVEL=bahia_mcf TIMING_SDC=$(TIMING_TOP_SHIFT_SDC) \
	  TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF) \
	  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF))

flat-timing: checks/flat_timing.tcl checks/parasitics_once.tcl
	$(call run_timing,checks/flat_timing.tcl,flat_timing,$(TIMING_TOP_INPUTS) $(TIMING_TOP_FUNC_SDC),\
	  TIMING_SDC=$(TIMING_TOP_FUNC_SDC) \
	  TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF) \
	  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF))

# Timing through the lanes' timing views against flat timing, pin by pin at
# every lane's edge. Flat timing runs again (and must pass), the top is timed
# with each lane's view of the corner, and view_vs_flat.py fails where a view
# is more optimistic than flat by over the hold uncertainty of 8 ps.
TIMING_LANE_VIEWS ?= build/mcf_lane/views
VIEW_FLAT_LIMIT_PS := 8

.PHONY: view-vs-flat
view-vs-flat: checks/view_vs_flat.tcl checks/flat_timing.tcl checks/view_vs_flat.py checks/parasitics_once.tcl
	@for file in $(TIMING_TOP_INPUTS) $(TIMING_TOP_FUNC_SDC) $(TIMING_LANE_VIEWS)/mcf_lane_slow.lib $(TIMING_LANE_VIEWS)/mcf_lane_fast.lib; do \
	  test -f $$file || { echo "view-vs-flat: no $$file"; exit 1; }; \
	done
	@mkdir -p $(TIMING_OUT)/view_vs_flat
	@pids=""; \
	for corner in $(TIMING_CORNERS); do \
	  for mode in flat views; do \
	    TIMING_VIEW_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(TIMING_OUT)/view_vs_flat/$${mode}_$$corner \
	      TIMING_SDC=$(TIMING_TOP_FUNC_SDC) TIMING_LANE_VIEWS=$(TIMING_LANE_VIEWS) \
	      TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF) \
	      TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
	      sta -no_init -no_splash -threads $(TIMING_THREADS) -exit checks/view_vs_flat.tcl \
	      > $(TIMING_OUT)/view_vs_flat/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(TIMING_CORNERS); do \
	  for mode in flat views; do \
	    log=$(TIMING_OUT)/view_vs_flat/$${mode}_$$corner.log; \
	    grep -q '^lane pins ' $$log || { tail -n 20 $$log; echo "view-vs-flat: $$mode at $$corner stopped, see $$log"; status=1; }; \
	  done; \
	done; \
	test $$status = 0 || exit 1; \
	for corner in $(TIMING_CORNERS); do \
	  echo; echo "$$corner:"; \
	  python3 checks/view_vs_flat.py $(TIMING_OUT)/view_vs_flat/views_$$corner/lane_pins.tsv \
	    $(TIMING_OUT)/view_vs_flat/flat_$$corner/lane_pins.tsv $(VIEW_FLAT_LIMIT_PS) || status=1; \
	done; \
	exit $$status

# The top's own timing views (make handoff) against flat timing, port by
# port, with every port's delay at zero: flat, and the view in a wrapper with
# the same ports. view_vs_flat.py judges the tables as for the lanes.
TIMING_TOP_VIEWS ?= build/handoff/A/bahia_mcf

.PHONY: top-view-vs-flat
top-view-vs-flat: checks/top_view_vs_flat.tcl checks/view_vs_flat.py checks/parasitics_once.tcl
	@for file in $(TIMING_TOP_INPUTS) $(TIMING_TOP_VIEWS)/bahia_mcf_slow.lib $(TIMING_TOP_VIEWS)/bahia_mcf_fast.lib; do \
	  test -f $$file || { echo "top-view-vs-flat: no $$file"; exit 1; }; \
	done
	@mkdir -p $(TIMING_OUT)/top_view_vs_flat
	@pids=""; \
	for corner in $(TIMING_CORNERS); do \
	  for mode in flat view; do \
	    TIMING_VIEW_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(TIMING_OUT)/top_view_vs_flat/$${mode}_$$corner \
	      TIMING_TOP_VIEWS=$(TIMING_TOP_VIEWS) \
	      TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF) \
	      TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
	      sta -no_init -no_splash -threads $(TIMING_THREADS) -exit checks/top_view_vs_flat.tcl \
	      > $(TIMING_OUT)/top_view_vs_flat/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(TIMING_CORNERS); do \
	  for mode in flat view; do \
	    log=$(TIMING_OUT)/top_view_vs_flat/$${mode}_$$corner.log; \
	    grep -q '^ports (' $$log || { tail -n 20 $$log; echo "top-view-vs-flat: $$mode at $$corner stopped, see $$log"; status=1; }; \
	  done; \
	done; \
	test $$status = 0 || exit 1; \
	for corner in $(TIMING_CORNERS); do \
	  echo; echo "$$corner:"; \
	  python3 checks/view_vs_flat.py $(TIMING_OUT)/top_view_vs_flat/view_$$corner/ports.tsv \
	    $(TIMING_OUT)/top_view_vs_flat/flat_$$corner/ports.tsv $(VIEW_FLAT_LIMIT_PS) || status=1; \
	done; \
	exit $$status

# Hand-off checks: XOR of revisions A and B1 through M1, and spare reports
# The layouts are taken as they stand. The scripts fail on a missing file.
HANDOFF_CHECKS := build/handoff/checks
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7

XOR_LAYER_MAP ?= $(KIT_PLATFORM)/KLayout/asap7.lyt
XOR_THREADS ?= 4
XOR_LANE_FIRST ?= build/mcf_lane/layout/final.gds
XOR_LANE_SECOND ?= build/b1/mcf_lane/layout/final.gds
XOR_TOP_FIRST ?= build/bahia_mcf/layout/final.gds
XOR_TOP_SECOND ?= build/b1/bahia_mcf/layout/final.gds

# run_xor LEVEL FIRST SECOND
define run_xor
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PYTHON) checks/gds_xor.py $(2) $(3) --top $(1) --layer-map $(XOR_LAYER_MAP) \
	  --threads $(XOR_THREADS) --report $(HANDOFF_CHECKS)/xor_$(1).rpt --diff $(HANDOFF_CHECKS)/xor_$(1).gds
endef

.PHONY: xor-lane xor-top spares-lane spares-top spares-lane-b1 spares-top-b1

xor-lane: checks/gds_xor.py
	$(call run_xor,mcf_lane,$(XOR_LANE_FIRST),$(XOR_LANE_SECOND))

xor-top: checks/gds_xor.py
	$(call run_xor,bahia_mcf,$(XOR_TOP_FIRST),$(XOR_TOP_SECOND))

# Share of the level's cell area and the farthest row point from a group,
# against the plan's 2% and 30 um
SPARE_MIN_SHARE ?= 0.02
SPARE_MAX_DISTANCE ?= 30.0
SPARE_CELL_LEFS := $(foreach vt,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_SRAM_LEFS := $(KIT_PLATFORM)/lef/fakeram_256x128.lef $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef
SPARE_LANE_DEF ?= build/mcf_lane/layout/final.def
SPARE_TOP_DEF ?= build/bahia_mcf/layout/final.def
SPARE_TOP_LANE_LEF ?= build/mcf_lane/views/mcf_lane.lef
SPARE_B1_LANE_DEF ?= build/b1/mcf_lane/layout/final.def
SPARE_B1_TOP_DEF ?= build/b1/bahia_mcf/layout/final.def
SPARE_B1_TOP_LANE_LEF ?= build/b1/mcf_lane/views/mcf_lane.lef

# run_spares LEVEL DEF LEFS REPORT
define run_spares
	@mkdir -p $(HANDOFF_CHECKS)
	python3 checks/spare_report.py $(2) --level $(1) $(addprefix --lef ,$(3)) \
	  --min-share $(SPARE_MIN_SHARE) --max-distance $(SPARE_MAX_DISTANCE) --report $(HANDOFF_CHECKS)/$(4)
endef

spares-lane: checks/spare_report.py
	$(call run_spares,mcf_lane,$(SPARE_LANE_DEF),$(SPARE_CELL_LEFS) $(SPARE_SRAM_LEFS),spares_A_mcf_lane.rpt)

spares-top: checks/spare_report.py
	$(call run_spares,bahia_mcf,$(SPARE_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_TOP_LANE_LEF),spares_A_bahia_mcf.rpt)

spares-lane-b1: checks/spare_report.py
	$(call run_spares,mcf_lane,$(SPARE_B1_LANE_DEF),$(SPARE_CELL_LEFS) $(SPARE_SRAM_LEFS),spares_B1_mcf_lane.rpt)

spares-top-b1: checks/spare_report.py
	$(call run_spares,bahia_mcf,$(SPARE_B1_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_B1_TOP_LANE_LEF),spares_B1_bahia_mcf.rpt)
