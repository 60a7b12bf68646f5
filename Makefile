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
include checks/checks.mk
-include eco/b1/sim.mk
-include tools/handoff.mk

.PHONY: all help ci bench-signoff early-signoff

all: sim synth lane-place top-place

help:
	@echo "make sim              testbench runs in Verilator"
	@echo "make synth            synthesis of both levels"
	@echo "make lane-place       lane floorplan, grid, scan and placement"
	@echo "make top-place        top floorplan, grid, scan and placement"
	@echo "make ci               the checks that run on every landing"
	@echo "make signoff          both levels to GDS, sign-off and the own checks"
	@echo "make handoff          GDS, netlists, SPEF, LEF, Liberty and SDC in build/handoff"

# Sign-off of the sources at both levels: lock, design and the bench on RTL
bench-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-ci/$$level; \
	done

# Constraints and taps of the placed lane and of the synthesized top
early-signoff: build/mcf_lane/layout/2_place.def build/bahia_mcf/synth/bahia_mcf.v
	signoff run signoff/mcf_lane.toml --early build/mcf_lane/layout/2_place.def
	signoff run signoff/bahia_mcf.toml --early build/bahia_mcf/synth/bahia_mcf.v

# Whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, then the project's own checks. Every step runs even
# after a failure, and the summary lists what failed.
SIGNOFF_STEPS := signoff-lane signoff-top fourstate scan-shift-lane scan-shift-top \
                 targets-lane targets-top shift-timing-lane shift-timing-top flat-timing

.PHONY: signoff signoff-lane signoff-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-lane: lane-final lane-views
	signoff run signoff/mcf_lane.toml --out build/signoff/mcf_lane

signoff-top: top-final
	signoff run signoff/bahia_mcf.toml --out build/signoff/bahia_mcf
