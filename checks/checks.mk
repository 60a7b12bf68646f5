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
	@status=0; \
	for mode in views flat; do \
	  pids=""; \
	  for corner in $(TIMING_CORNERS); do \
	    rm -f $(TIMING_OUT)/view_vs_flat/$${mode}_$$corner/lane_pins.tsv; \
	    TIMING_VIEW_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(TIMING_OUT)/view_vs_flat/$${mode}_$$corner \
	      TIMING_SDC=$(TIMING_TOP_FUNC_SDC) TIMING_LANE_VIEWS=$(TIMING_LANE_VIEWS) \
	      TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_LANE_SPEF=$(TIMING_LANE_SPEF) \
	      TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
	      TIMING_PORT_REFERENCE=$$(if [ $$mode = flat ]; then echo $(TIMING_OUT)/view_vs_flat/views_$$corner/port_reference.txt; fi) \
	      sta -no_init -no_splash -threads $(TIMING_THREADS) -exit checks/view_vs_flat.tcl \
	      > $(TIMING_OUT)/view_vs_flat/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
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
TIMING_CLK_PERIOD ?= 889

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
	      TIMING_TOP_VIEWS=$(TIMING_TOP_VIEWS) TIMING_CLK_PERIOD=$(TIMING_CLK_PERIOD) \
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
	@mkdir -p $(dir $(4))
	python3 checks/spare_report.py $(2) --level $(1) $(addprefix --lef ,$(3)) \
	  --min-share $(SPARE_MIN_SHARE) --max-distance $(SPARE_MAX_DISTANCE) --report $(4)
endef

spares-lane: checks/spare_report.py
	$(call run_spares,mcf_lane,$(SPARE_LANE_DEF),$(SPARE_CELL_LEFS) $(SPARE_SRAM_LEFS),$(HANDOFF_CHECKS)/spares_A_mcf_lane.rpt)

spares-top: checks/spare_report.py
	$(call run_spares,bahia_mcf,$(SPARE_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_TOP_LANE_LEF),$(HANDOFF_CHECKS)/spares_A_bahia_mcf.rpt)

spares-lane-b1: checks/spare_report.py
	$(call run_spares,mcf_lane,$(SPARE_B1_LANE_DEF),$(SPARE_CELL_LEFS) $(SPARE_SRAM_LEFS),$(HANDOFF_CHECKS)/spares_B1_mcf_lane.rpt)

spares-top-b1: checks/spare_report.py
	$(call run_spares,bahia_mcf,$(SPARE_B1_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_B1_TOP_LANE_LEF),$(HANDOFF_CHECKS)/spares_B1_bahia_mcf.rpt)

# Abstract views against revision A's
# A later revision must drop into the chip floorplan made for A, so its LEF
# must give the same size, pins, pin layers, pin shapes and supply pins. The
# LEFs are taken as they stand, and a missing one fails.
LEF_COMPARE_OUT := build/lef_compare
LEF_LANE_REFERENCE ?= build/mcf_lane/views/mcf_lane.lef
LEF_LANE_CANDIDATE ?= build/c/mcf_lane/views/mcf_lane.lef
LEF_TOP_REFERENCE ?= build/handoff/A/bahia_mcf/bahia_mcf.lef
LEF_TOP_CANDIDATE ?= build/handoff/C/bahia_mcf/bahia_mcf.lef

.PHONY: lef-compare-lane lef-compare-top lef-compare-plant

lef-compare-lane: checks/lef_compare.py
	@mkdir -p $(LEF_COMPARE_OUT)
	python3 checks/lef_compare.py $(LEF_LANE_REFERENCE) $(LEF_LANE_CANDIDATE) | tee $(LEF_COMPARE_OUT)/mcf_lane.log

lef-compare-top: checks/lef_compare.py
	@mkdir -p $(LEF_COMPARE_OUT)
	python3 checks/lef_compare.py $(LEF_TOP_REFERENCE) $(LEF_TOP_CANDIDATE) | tee $(LEF_COMPARE_OUT)/bahia_mcf.log

# Plants on copies of the lane's reference LEF. The comparison must report a
# pin moved by four tracks along its edge (exit 1), and must refuse an
# unknown statement in the macro and in a pin (exit 2).
LEF_PLANT := $(LEF_COMPARE_OUT)/plant
LEF_PLANT_PIN := board_lag[0]

# lef_plant NAME EXIT EXPECTED_LINE
define lef_plant
	@status=0; python3 checks/lef_compare.py $(LEF_LANE_REFERENCE) $(LEF_PLANT)/$(1).lef > $(LEF_PLANT)/$(1).log || status=$$?; \
	  if [ $$status -eq $(2) ] && grep -qF '$(3)' $(LEF_PLANT)/$(1).log; then \
	    echo "plant $(1): refused as expected (exit $$status): $$(grep -F '$(3)' $(LEF_PLANT)/$(1).log | head -n 1)"; \
	  else \
	    cat $(LEF_PLANT)/$(1).log; echo "plant $(1): exit $$status without '$(3)', expected exit $(2)"; exit 1; \
	  fi
endef

lef-compare-plant: checks/lef_compare.py
	@test -f $(LEF_LANE_REFERENCE) || { echo "lef-compare-plant: no $(LEF_LANE_REFERENCE)"; exit 1; }
	@mkdir -p $(LEF_PLANT)
	awk -v pin='$(LEF_PLANT_PIN)' '$$0 == "  PIN " pin {inside = 1} \
	  inside && $$1 == "RECT" {$$0 = sprintf("        RECT %.3f %s %.3f %s ;", $$2 + 0.192, $$3, $$4 + 0.192, $$5)} \
	  $$0 == "  END " pin {inside = 0} {print}' $(LEF_LANE_REFERENCE) > $(LEF_PLANT)/moved.lef
	awk '{print} $$1 == "SIZE" && !done {print "  FOO 1 ;"; done = 1}' $(LEF_LANE_REFERENCE) > $(LEF_PLANT)/macro_statement.lef
	awk -v pin='$(LEF_PLANT_PIN)' '{print} $$0 == "  PIN " pin {print "    FOO 1 ;"}' $(LEF_LANE_REFERENCE) \
	  > $(LEF_PLANT)/pin_statement.lef
	@for plant in moved macro_statement pin_statement; do \
	  if cmp -s $(LEF_LANE_REFERENCE) $(LEF_PLANT)/$$plant.lef; then echo "plant $$plant: the copy is unchanged"; exit 1; fi; \
	done
	$(call lef_plant,moved,1,PIN $(LEF_PLANT_PIN): only in the candidate)
	$(call lef_plant,macro_statement,2,unknown statement FOO in MACRO)
	$(call lef_plant,pin_statement,2,unknown statement FOO in PIN $(LEF_PLANT_PIN))

# Revision C
# The own checks on C's layouts, in folders of their own, with C's netlists,
# constraints and views put in. The layouts and the synthesized top are taken
# as they stand: nothing of C is rebuilt here.
C_CHECK_MAKE := $(MAKE) --no-print-directory
C_TOP_SHIFT_SDC := constraints/bahia_mcf_c_shift.sdc
C_CLK_PERIOD_PS = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(C_TOP_SDC))
C_TOP_NETLIST := $(C)/bahia_mcf/synth/bahia_mcf.v

C_TIMING = TIMING_OUT=build/checks_c \
           TIMING_LANE_NETLIST=$(C_LANE_LAYOUT)/final.v TIMING_LANE_SPEF=$(C_LANE_LAYOUT)/final.spef \
           TIMING_TOP_NETLIST=$(C_TOP_LAYOUT)/final.v TIMING_TOP_SPEF=$(C_TOP_LAYOUT)/final.spef \
           TIMING_TOP_SHIFT_SDC=$(C_TOP_SHIFT_SDC) TIMING_TOP_FUNC_SDC=$(C_TOP_SDC) \
           TIMING_LANE_VIEWS=$(C_LANE_VIEWS) TIMING_TOP_VIEWS=$(HANDOFF)/C/bahia_mcf TIMING_CLK_PERIOD=$(C_CLK_PERIOD_PS)

C_TARGETS = TARGETS_OUT=build/targets_c TARGETS_UTILIZATION=report TARGETS_LANE_PLACEMENT= \
            TARGETS_LANE_FLOORPLAN_DEF=$(C_LANE_LAYOUT)/1_floorplan.def TARGETS_LANE_DEF=$(C_LANE_LAYOUT)/2_place.def \
            TARGETS_LANE_LEF=$(C_LANE_VIEWS)/mcf_lane.lef TARGETS_TOP_DEF=$(C_TOP_LAYOUT)/3_place.def

.PHONY: c-fourstate c-scan-shift c-shift-timing c-flat-timing c-view-vs-flat c-top-view-vs-flat \
        c-targets-lane c-targets-top spares-lane-c spares-top-c

c-fourstate:
	@for file in $(B1)/rtl.applied $(C_TOP_NETLIST); do \
	  test -f $$file || { echo "c-fourstate: no $$file"; exit 1; }; \
	done
	$(C_CHECK_MAKE) -o $(B1)/rtl.applied -o $(C_TOP_NETLIST) fourstate FOURSTATE=build/fourstate_c \
	  FOURSTATE_TOP_RTL="$(B1_TOP_RTL)" FOURSTATE_LANE_RTL="$(B1_LANE_RTL)" FOURSTATE_NETLIST=$(C_TOP_NETLIST) \
	  FOURSTATE_CLK_PERIOD_PS=$(C_CLK_PERIOD_PS)

c-scan-shift:
	$(C_CHECK_MAKE) scan-shift SCAN_SHIFT=build/scan_shift_c SCAN_LAYOUTS=$(C)

c-shift-timing:
	$(C_CHECK_MAKE) shift-timing-lane shift-timing-top $(C_TIMING)

c-flat-timing:
	$(C_CHECK_MAKE) flat-timing $(C_TIMING)

c-view-vs-flat:
	$(C_CHECK_MAKE) view-vs-flat $(C_TIMING)

c-top-view-vs-flat:
	$(C_CHECK_MAKE) top-view-vs-flat $(C_TIMING)

c-targets-lane:
	$(C_CHECK_MAKE) targets-lane $(C_TARGETS)

c-targets-top:
	$(C_CHECK_MAKE) targets-top $(C_TARGETS)

SPARE_C_LANE_DEF ?= $(C_LANE_LAYOUT)/final.def
SPARE_C_TOP_DEF ?= $(C_TOP_LAYOUT)/final.def
SPARE_C_TOP_LANE_LEF ?= $(C_LANE_VIEWS)/mcf_lane.lef

spares-lane-c: checks/spare_report.py
	$(call run_spares,mcf_lane,$(SPARE_C_LANE_DEF),$(SPARE_CELL_LEFS) $(SPARE_SRAM_LEFS),build/checks_c/spares_mcf_lane.rpt)

spares-top-c: checks/spare_report.py
	$(call run_spares,bahia_mcf,$(SPARE_C_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_C_TOP_LANE_LEF),build/checks_c/spares_bahia_mcf.rpt)

# Derivative D
# The own checks on D's top layout, in folders of their own. D's top netlist
# is C's synthesized one and its lanes are C's hardened lane, so the four-state
# run on the RTL, the lane's shift timing, targets and spares, and the lane's
# equivalence are C's own checks and are not repeated. The top is checked on
# its routed netlist, with C's lane netlist, parasitics and views. Nothing of
# C or D is rebuilt, and a missing file fails the check.
D_CHECK_MAKE := $(MAKE) --no-print-directory
D_CHECKS := build/checks_d
D_TOP_VIEWS ?= $(HANDOFF)/D/bahia_mcf
D_TOP_SHIFT_SDC := constraints/bahia_mcf_d_shift.sdc

# d_inputs TARGET FILES
define d_inputs
	@for file in $(2); do \
	  test -f $$file || { echo "$(1): no $$file"; exit 1; }; \
	done
endef

# D keeps C's clock period, which C's constraints set.
define d_period
	@test -n "$(C_CLK_PERIOD_PS)" || { echo "$(1): no clk_period in $(C_TOP_SDC)"; exit 1; }
endef

D_TIMING = TIMING_OUT=$(D_CHECKS) \
           TIMING_LANE_NETLIST=$(C_LANE_LAYOUT)/final.v TIMING_LANE_SPEF=$(C_LANE_LAYOUT)/final.spef \
           TIMING_TOP_NETLIST=$(D_TOP_LAYOUT)/final.v TIMING_TOP_SPEF=$(D_TOP_LAYOUT)/final.spef \
           TIMING_TOP_SHIFT_SDC=$(D_TOP_SHIFT_SDC) TIMING_TOP_FUNC_SDC=$(D_TOP_SDC) \
           TIMING_LANE_VIEWS=$(C_LANE_VIEWS) TIMING_TOP_VIEWS=$(D_TOP_VIEWS) TIMING_CLK_PERIOD=$(C_CLK_PERIOD_PS)

.PHONY: d-fourstate d-scan-shift d-shift-timing d-flat-timing d-top-view-vs-flat d-view-vs-flat d-targets-top d-targets-plant \
        spares-top-d

# The routed netlist holds fill cells of every threshold flavour, and the
# kit models only the RVT ones, so fill and tap cells are taken out first.
# They have no logic. Its chains are stitched, so scan_out carries registers
# without a reset and is not watched. The synthesized netlist ties it low.
D_FOURSTATE := build/fourstate_d

d-fourstate:
	$(call d_inputs,$@,$(B1)/rtl.applied $(D_TOP_LAYOUT)/final.v)
	$(call d_period,$@)
	@mkdir -p $(D_FOURSTATE)
	grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);' $(D_TOP_LAYOUT)/final.v > $(D_FOURSTATE)/bahia_mcf.v
	@if grep -q -E '^ *(FILLER|TAPCELL)' $(D_FOURSTATE)/bahia_mcf.v; then \
	  echo "d-fourstate: fill or tap cells left in $(D_FOURSTATE)/bahia_mcf.v"; exit 1; fi
	$(D_CHECK_MAKE) fourstate-netlist FOURSTATE=$(D_FOURSTATE) FOURSTATE_LANE_RTL="$(B1_LANE_RTL)" \
	  FOURSTATE_NETLIST=$(D_FOURSTATE)/bahia_mcf.v FOURSTATE_CLK_PERIOD_PS=$(C_CLK_PERIOD_PS) FOURSTATE_WATCH_SCAN_OUT=0

# Chains 0 to 3 run through the lanes, so the top's run covers every chain.
d-scan-shift:
	$(call d_inputs,$@,$(C_LANE_LAYOUT)/final.v $(D_TOP_LAYOUT)/final.v)
	$(D_CHECK_MAKE) scan-shift-top SCAN_SHIFT=build/scan_shift_d SCAN_LANE_LAYOUT=$(C_LANE_LAYOUT) \
	  SCAN_TOP_LAYOUT=$(D_TOP_LAYOUT)

d-shift-timing:
	$(D_CHECK_MAKE) shift-timing-top $(D_TIMING)

d-flat-timing:
	$(call d_period,$@)
	$(D_CHECK_MAKE) flat-timing $(D_TIMING)

d-top-view-vs-flat:
	$(call d_period,$@)
	$(D_CHECK_MAKE) top-view-vs-flat $(D_TIMING)

# The lanes' views against flat timing at every lane pin, since D's top
# wires the lanes' pins otherwise than C's
d-view-vs-flat:
	$(call d_period,$@)
	$(D_CHECK_MAKE) view-vs-flat $(D_TIMING)

# Targets of the tall outline
# Rows 0 and 2 stand as drawn and rows 1 and 3 mirrored about x, so that each
# pair of rows faces its spine. The spines between rows carry the top's logic
# and are not channels, so only the column channel is held to 12 um.
D_LANE_ORIENTATIONS := u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX u_lane4 R0 u_lane5 R0 u_lane6 MX u_lane7 MX
D_PIN_SIDES := left {smp* ups_* cap_in*} right {dns_* cap_out*} \
               bottom {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_*}
D_TARGETS_OUT ?= build/targets_d
D_TARGETS_TOP_DEF ?= $(D_TOP_LAYOUT)/3_place.def

D_TARGETS = TARGETS_OUT=$(D_TARGETS_OUT) TARGETS_UTILIZATION=report TARGETS_TOP_DEF=$(D_TARGETS_TOP_DEF) \
            TARGETS_LANE_DEF=$(C_LANE_LAYOUT)/2_place.def TARGETS_LANE_LEF=$(C_LANE_VIEWS)/mcf_lane.lef \
            TARGETS_ASPECT=report TARGETS_DIE_MAX_WIDTH=290 TARGETS_DIE_MAX_AREA=138000 TARGETS_LANE_GRID='2 4' \
            TARGETS_LANE_ORIENTATIONS='$(D_LANE_ORIENTATIONS)' TARGETS_PIN_SIDES='$(D_PIN_SIDES)'

# The settings on the make command line reach the script's environment.
d-targets-top:
	$(call d_inputs,$@,$(D_TARGETS_TOP_DEF) $(C_LANE_LAYOUT)/2_place.def $(C_LANE_VIEWS)/mcf_lane.lef)
	$(D_CHECK_MAKE) targets-top $(D_TARGETS)

# Plants on copies of D's placed DEF. Each must fail the targets check on its
# own figure: the die widened to 300 um, lane 2 turned to R0, and clk lifted
# 20 um off the south edge.
D_TARGETS_PLANT := build/targets_d/plant

# d_targets_plant NAME FAILED_FIGURE
define d_targets_plant
	@status=0; $(D_CHECK_MAKE) d-targets-top D_TARGETS_TOP_DEF=$(D_TARGETS_PLANT)/$(1).def \
	  D_TARGETS_OUT=$(D_TARGETS_PLANT)/$(1) > $(D_TARGETS_PLANT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(2) ' $(D_TARGETS_PLANT)/$(1).log; then \
	  echo "plant $(1): failed as expected: $$(grep '^FAIL  $(2) ' $(D_TARGETS_PLANT)/$(1).log)"; \
	else \
	  cat $(D_TARGETS_PLANT)/$(1).log; echo "plant $(1): exit $$status without a failed $(2)"; exit 1; \
	fi
endef

d-targets-plant:
	$(call d_inputs,$@,$(D_TARGETS_TOP_DEF))
	@mkdir -p $(D_TARGETS_PLANT)
	awk '$$1 == "DIEAREA" {$$7 = 300000} {print}' $(D_TARGETS_TOP_DEF) > $(D_TARGETS_PLANT)/wide.def
	awk '$$1 == "-" && $$2 == "u_lane2" && $$3 == "mcf_lane" {sub(/ FS ;$$/, " N ;")} {print}' \
	  $(D_TARGETS_TOP_DEF) > $(D_TARGETS_PLANT)/turned.def
	awk '$$1 == "-" {inside = ($$2 == "clk" && $$4 == "NET")} \
	  inside && ($$2 == "FIXED" || $$2 == "PLACED") {$$5 += 20000} {print}' $(D_TARGETS_TOP_DEF) > $(D_TARGETS_PLANT)/lifted.def
	@for plant in wide turned lifted; do \
	  if cmp -s $(D_TARGETS_TOP_DEF) $(D_TARGETS_PLANT)/$$plant.def; then echo "plant $$plant: the copy is unchanged"; exit 1; fi; \
	done
	$(call d_targets_plant,wide,die width)
	$(call d_targets_plant,turned,lane orientations)
	$(call d_targets_plant,lifted,ports on their edges)

SPARE_D_TOP_DEF ?= $(D_TOP_LAYOUT)/final.def

spares-top-d: checks/spare_report.py
	$(call d_inputs,$@,$(SPARE_D_TOP_DEF) $(SPARE_C_TOP_LANE_LEF))
	$(call run_spares,bahia_mcf,$(SPARE_D_TOP_DEF),$(SPARE_CELL_LEFS) $(SPARE_C_TOP_LANE_LEF),$(D_CHECKS)/spares_bahia_mcf.rpt)

include checks/mutants.mk
