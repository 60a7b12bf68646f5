# Synthesis of both levels, included by the top Makefile

SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
LANE_RTL := rtl/lib/mcf_clock_gate.sv rtl/lib/mcf_history_ram.sv rtl/lib/mcf_tap_ram.sv $(wildcard rtl/lane/*.sv)
TOP_RTL := $(LANE_RTL) rtl/lib/mcf_reset_sync.sv rtl/lib/mcf_sync.sv $(wildcard rtl/top/*.sv)

# gatesyn LEVEL OUTPUT_FOLDER [MACS_PER_LANE] [OPTIONS]
define run_gatesyn
	@mkdir -p $(2)
	gatesyn $(SYNTH_SCRIPT) level=$(1) out=$(2) threads=$(SYNTH_THREADS) $(if $(3),macs=$(3)) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@cat $(2)/summary.txt
endef

.PHONY: synth synth-lane synth-top synth-lane-macs3

synth: synth-lane synth-top
synth-lane: build/mcf_lane/synth/mcf_lane.v
synth-top: build/bahia_mcf/synth/bahia_mcf.v

build/mcf_lane/synth/mcf_lane.v: $(SYNTH_SCRIPT) $(LANE_RTL) constraints/mcf_lane_func.sdc constraints/mcf_lane_common.tcl
	$(call run_gatesyn,mcf_lane,$(@D))

build/bahia_mcf/synth/bahia_mcf.v: $(SYNTH_SCRIPT) $(TOP_RTL) constraints/bahia_mcf_func.sdc constraints/bahia_mcf_common.tcl \
                                   $(wildcard build/mcf_lane/views/mcf_lane_slow.lib)
	$(call run_gatesyn,bahia_mcf,$(@D))

# Lane size study with three MACs, kept apart from the lane's netlist
synth-lane-macs3: build/mcf_lane/synth/macs3/mcf_lane.v

build/mcf_lane/synth/macs3/mcf_lane.v: $(SYNTH_SCRIPT) $(LANE_RTL) constraints/mcf_lane_func.sdc constraints/mcf_lane_common.tcl
	$(call run_gatesyn,mcf_lane,$(@D),3)
