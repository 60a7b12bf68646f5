# bahia-mcf build: simulation, synthesis, layout and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

LEVELS := mcf_lane bahia_mcf

include tb/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/check.mk
include tools/eco.mk
include tools/rev_c.mk
include tools/rev_d.mk
include checks/checks.mk
include eco/b1/sim.mk
include eco/c/sim.mk
include tools/handoff.mk

.PHONY: all help ci bench-signoff early-signoff

all: sim synth lane-place top-place

help:
	@echo "make sim              testbench runs in Verilator"
	@echo "make synth            synthesis of both levels"
	@echo "make lane-place       lane floorplan, grid, scan and placement"
	@echo "make top-place        top floorplan, grid, scan and placement"
	@echo "make ci               the checks that run on every landing"
	@echo "make signoff          A, B1 and C at both levels and D's top to GDS, sign-off and the own checks"
	@echo "make c-lane-views     revision C's lane to GDS and its views (c-top-final for the top)"
	@echo "make d-top-final      derivative D's top in the tall outline to GDS, with C's lanes"
	@echo "make handoff          GDS, netlists, SPEF, LEF, Liberty and SDC in build/handoff"

# Sign-off of the sources at both levels: lock, design and the bench on RTL
bench-signoff: b1-rtl c-tree
	for config in $(LEVELS) $(addsuffix _c,$(LEVELS)) bahia_mcf_d; do \
	  signoff run signoff/$$config.toml --only lock,design,bench --out build/signoff-ci/$$config; \
	done

# Constraints and taps of the placed lane and of the synthesized top
early-signoff: build/mcf_lane/layout/2_place.def build/bahia_mcf/synth/bahia_mcf.v
	signoff run signoff/mcf_lane.toml --early build/mcf_lane/layout/2_place.def
	signoff run signoff/bahia_mcf.toml --early build/bahia_mcf/synth/bahia_mcf.v

# Whole sign-off from a clean checkout: revisions A, B1 and C at both levels
# and derivative D's top, to GDS, the sign-off command at each, then the
# project's own checks on every revision. Every layout is built first. A
# lane's whole run ends before its tops' start, since a top's levels check
# reads its lane's report. The phases are set by memory on 15 cores and
# 47 GB: two tops side by side peaked at 36 GB with proof jobs beside them
# (run record signoff_clean_4), so no phase runs three tops, and each top
# phase runs one revision's own checks beside its two tops. A's and B1's own
# checks run beside the lanes. The top drop analyses read the lanes'
# reports, so they run with C's checks. Every step runs even after a
# failure, and the summary lists what failed.
# SIGNOFF_C_FLAGS=--release makes C's two sign-off runs and D's a release
# run (the release bars, nothing open), as at releases 1.1 and 1.2.
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_C_FLAGS ?=
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_MAKE := $(MAKE) --no-print-directory

SIGNOFF_LAYOUTS := lane-final lane-views top-final b1-rtl b1-tree b1-dry-run b1-lane-eco b1-views b1-top-eco \
                   c-tree c-lane-views c-top-final d-top-final $(CELL_MODELS)/models.f
SIGNOFF_PHASE_1 := layouts
SIGNOFF_PHASE_2 := signoff-lane signoff-b1-lane signoff-c-lane own-ab
SIGNOFF_PHASE_3 := signoff-top signoff-c-top own-d
SIGNOFF_PHASE_4 := signoff-b1-top signoff-d-top own-c

OWN_A := fourstate fourstate-plant scan-shift-lane scan-shift-top targets-lane targets-top \
         shift-timing-lane shift-timing-top flat-timing spares-lane spares-top
OWN_B1 := b1-fourstate b1-scan-shift b1-shift-timing b1-flat-timing b1-equiv-routed \
          spares-lane-b1 spares-top-b1 xor-lane xor-top
# The top's LEF comparison and its views against flat timing read both
# revisions' hand-off folders, so these are written first.
OWN_C := c-fourstate c-scan-shift c-shift-timing c-flat-timing c-targets-lane c-targets-top \
         spares-lane-c spares-top-c c-view-vs-flat c-equiv-routed lef-compare-lane \
         handoff-a handoff-c lef-compare-top c-top-view-vs-flat top-drop-placed c-top-drop-placed
# D's lanes are C's, so its checks are those of the top layout. Its views
# against flat timing read D's hand-off folder, which is written first.
OWN_D := d-fourstate d-scan-shift d-shift-timing d-flat-timing d-targets-top spares-top-d d-equiv-routed-top \
         d-view-vs-flat handoff-d d-top-view-vs-flat

.PHONY: signoff layouts own own-ab own-a own-b1 own-c own-d signoff-lane signoff-top signoff-c-lane signoff-c-top \
        signoff-d-top \
        b1-fourstate b1-scan-shift b1-shift-timing b1-flat-timing

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/failed; \
	for phase in "$(SIGNOFF_PHASE_1)" "$(SIGNOFF_PHASE_2)" "$(SIGNOFF_PHASE_3)" "$(SIGNOFF_PHASE_4)"; do \
	  pids=""; \
	  for step in $$phase; do \
	    echo "== $$step (log $(SIGNOFF_LOGS)/$$step.log)"; \
	    { $(SIGNOFF_MAKE) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || echo $$step >> $(SIGNOFF_LOGS)/failed; } & \
	    pids="$$pids $$!"; \
	  done; \
	  wait $$pids; \
	done; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi; \
	echo "make signoff: every step passed"

layouts:
	$(SIGNOFF_MAKE) $(SIGNOFF_LAYOUTS)

# The revisions' own checks one after the other, so that no two makes
# build the same prerequisite at once
own:
	@status=0; for revision in a b1 c d; do $(SIGNOFF_MAKE) own-$$revision || status=1; done; exit $$status

own-ab:
	@status=0; for revision in a b1; do $(SIGNOFF_MAKE) own-$$revision || status=1; done; exit $$status

own_steps_own-a = $(OWN_A)
own_steps_own-b1 = $(OWN_B1)
own_steps_own-c = $(OWN_C)
own_steps_own-d = $(OWN_D)

own-a own-b1 own-c own-d:
	@failed=""; \
	for step in $(own_steps_$@); do \
	  echo "== $$step"; \
	  $(SIGNOFF_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi

signoff-lane: lane-final lane-views
	signoff run signoff/mcf_lane.toml -j $(SIGNOFF_LANE_JOBS) --out build/signoff/mcf_lane

signoff-top: top-final
	signoff run signoff/bahia_mcf.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/bahia_mcf

# Revision C takes B1's patched sources and the C bench (eco/c)
signoff-c-lane: b1-rtl c-tree c-lane-views
	signoff run signoff/mcf_lane_c.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_C_FLAGS) --out build/signoff/mcf_lane_c

signoff-c-top: b1-rtl c-tree c-top-final
	signoff run signoff/bahia_mcf_c.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_C_FLAGS) --out build/signoff/bahia_mcf_c

# Derivative D's top takes C's sources, bench and signed lane
signoff-d-top: b1-rtl c-tree d-top-final
	signoff run signoff/bahia_mcf_d.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_C_FLAGS) --out build/signoff/bahia_mcf_d

# The project's own checks on revision B1's layouts, in folders of their own.
# The targets check judges the floorplan and the placement, which B1 takes
# from A unchanged (the sign-off's frozen check), so it runs on A alone. Run
# on B1's final layout it counted fill as placed cells.
B1_LAYOUTS := build/b1

b1-fourstate: b1-rtl
	$(SIGNOFF_MAKE) fourstate FOURSTATE=build/fourstate_b1 FOURSTATE_TOP_RTL="$(B1_TOP_RTL)" FOURSTATE_LANE_RTL="$(B1_LANE_RTL)" \
	  FOURSTATE_NETLIST=$(B1)/dry_run/bahia_mcf/bahia_mcf.v

b1-scan-shift:
	$(SIGNOFF_MAKE) scan-shift SCAN_SHIFT=build/scan_shift_b1 SCAN_LAYOUTS=$(B1_LAYOUTS)

B1_TIMING := TIMING_OUT=build/checks_b1 \
             TIMING_LANE_NETLIST=$(B1_LAYOUTS)/mcf_lane/layout/final.v TIMING_LANE_SPEF=$(B1_LAYOUTS)/mcf_lane/layout/final.spef \
             TIMING_TOP_NETLIST=$(B1_LAYOUTS)/bahia_mcf/layout/final.v TIMING_TOP_SPEF=$(B1_LAYOUTS)/bahia_mcf/layout/final.spef

b1-shift-timing:
	$(SIGNOFF_MAKE) shift-timing-lane shift-timing-top $(B1_TIMING)

b1-flat-timing:
	$(SIGNOFF_MAKE) flat-timing $(B1_TIMING)
