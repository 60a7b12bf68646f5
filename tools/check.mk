# Equivalence, four-state and scan shift runs, targets and the CI sequence,
# included by the top Makefile

CHECK_THREADS ?= 4
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_CELL_MODELS := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := build/cell_models

.PHONY: check-tools eqcheck-lane fourstate fourstate-rtl fourstate-netlist \
        scan-shift scan-shift-lane scan-shift-top targets-lane targets-top

check-tools:
	@for tool in gatesyn laypnr poppy eqcheck signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@test -d "$(KIT_DIR)" || { echo "no ASAP7 platform in $(KIT_DIR), set FLOW_HOME"; exit 1; }

# Kit cell models
# The kit models its RVT cells only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones under their own names, without the shared
# primitives, written at run time into the build folder.
$(CELL_MODELS)/models.f: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	for flavour in L SL; do \
	  for file in $(KIT_CELL_MODELS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
	      > $(@D)/$${flavour}_$$(basename $$file); \
	  done; \
	done
	ls $(KIT_CELL_MODELS) $(KIT_DIR)/verilog/stdcell/empty.v $(@D)/*_asap7sc7p5t_*.v > $@

# poppy TOP LOG PASS_LINE SOURCES
# A run passes only on exit 0 with its closing line in the log.
SIM_FLAGS := --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify
define run_poppy
	@mkdir -p $(dir $(2))
	poppy sim --top $(1) $(SIM_FLAGS) $(4) > $(2) 2>&1 \
	  || { grep -v '^ *Time:' $(2) | tail -n 20; echo "$(1) failed, see $(2)"; exit 1; }
	@grep -qx '$(3)' $(2) || { tail -n 20 $(2); echo "$(1) ended without $(3), see $(2)"; exit 1; }
	@grep -v '^ *Time:' $(2) | tail -n 8
endef

# Equivalence of the placed lane with its RTL
# The inserted scan outputs are taken off both sides and scan_en is held
# at 0. The job reads its inputs from in/ below its own folder and runs in
# the real path, because build/ may be a link.
LANE_EQ := build/mcf_lane/equivalence
EQ_BUDGET_S ?= 900
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
           $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
empty :=
space := $(empty) $(empty)
comma := ,

eqcheck-lane: $(LANE_EQ)/passed

$(LANE_EQ)/passed: $(LANE_LAYOUT)/2_place.odb $(LANE_RTL) tools/eqcheck_lane.yaml build/mcf_lane/synth/mcf_lane.v
	rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	gatesyn ref --top mcf_lane $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(LANE_EQ)/in/findings.txt -o $(LANE_EQ)/in/ref.v $(LANE_RTL) > $(LANE_EQ)/ref.log 2>&1 \
	  || { tail -n 20 $(LANE_EQ)/ref.log; exit 1; }
	sed -e '/^module mcf_lane (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[3:0\] scan_out;$$/ wire [3:0] scan_out;/' \
	  $(LANE_LAYOUT)/2_place.v > $(LANE_EQ)/in/net.v
	@if grep -Eq '^ *(output .*)?scan_out[,;)]' $(LANE_EQ)/in/net.v; then \
	  echo "scan_out is still a port of $(LANE_EQ)/in/net.v"; exit 1; fi
	cp -r build/mcf_lane/synth/stages $(LANE_EQ)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' tools/eqcheck_lane.yaml > $(LANE_EQ)/job.yaml
	cd $$(realpath $(LANE_EQ)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of the placed lane: exit $$status, see $(LANE_EQ)/run.log"; exit 1; fi; }
	touch $@

# Four-state runs of the top
# Once on the RTL, and once on the synthesized top with the lanes as RTL
FOURSTATE := build/fourstate

fourstate: fourstate-rtl fourstate-netlist

FOURSTATE_TOP_RTL ?= $(TOP_RTL)
FOURSTATE_LANE_RTL ?= $(LANE_RTL)
FOURSTATE_CLK_PERIOD_PS ?= 889
FOURSTATE_WATCH_SCAN_OUT ?= 1
FOURSTATE_BENCH := checks/fourstate_tb.sv -G CLK_PERIOD_PS=$(FOURSTATE_CLK_PERIOD_PS) -G WATCH_SCAN_OUT=$(FOURSTATE_WATCH_SCAN_OUT)

fourstate-rtl: $(CELL_MODELS)/models.f
	$(call run_poppy,fourstate_tb,$(FOURSTATE)/rtl.log,FOURSTATE PASS,\
	  $(FOURSTATE_BENCH) $(FOURSTATE_TOP_RTL) $(MACRO_MODELS) -f $(CELL_MODELS)/models.f)

FOURSTATE_NETLIST ?= build/bahia_mcf/synth/bahia_mcf.v

fourstate-netlist: $(FOURSTATE_NETLIST) $(CELL_MODELS)/models.f
	$(call run_poppy,fourstate_tb,$(FOURSTATE)/netlist.log,FOURSTATE PASS,\
	  $(FOURSTATE_BENCH) $(FOURSTATE_NETLIST) $(FOURSTATE_LANE_RTL) $(MACRO_MODELS) -f $(CELL_MODELS)/models.f)

# Planted unknowns
# Each patch takes the reset off one register whose unknown reaches dns_valid
# only in traffic. The RTL is copied and patched into the run's folder. A
# plant passes only when the bench ends on its own count of unknown control
# outputs, so a failed build, an APB time-out or a pass all fail the target.
FOURSTATE_PLANTS := dns_select

.PHONY: fourstate-plant $(addprefix fourstate-plant-,$(FOURSTATE_PLANTS))

fourstate-plant: $(addprefix fourstate-plant-,$(FOURSTATE_PLANTS))

$(addprefix fourstate-plant-,$(FOURSTATE_PLANTS)): fourstate-plant-%: $(CELL_MODELS)/models.f
	rm -rf $(FOURSTATE)/plant_$*
	mkdir -p $(FOURSTATE)/plant_$*
	cp -r rtl $(FOURSTATE)/plant_$*/rtl
	patch -s -p1 -d $(FOURSTATE)/plant_$* < checks/fourstate_plants/$*.patch
	@log=$(FOURSTATE)/plant_$*/run.log; \
	if poppy sim --top fourstate_tb $(SIM_FLAGS) $(FOURSTATE_BENCH) \
	     $(patsubst rtl/%,$(FOURSTATE)/plant_$*/rtl/%,$(TOP_RTL) $(MACRO_MODELS)) -f $(CELL_MODELS)/models.f \
	     > $$log 2>&1; then \
	  echo "$*: the four-state run passed on the planted unknown, see $$log"; exit 1; \
	elif ! grep -q 'unknown control outputs' $$log; then \
	  grep -v '^ *Time:' $$log | tail -n 20; \
	  echo "$*: the four-state run stopped without its count of unknown control outputs, see $$log"; exit 1; \
	else \
	  grep -m 1 'unknown control output:' $$log; \
	  grep 'unknown control outputs' $$log; \
	  echo "$*: the four-state run fails on the planted unknown, as it must"; \
	fi

# Scan shift through every chain
# The script traces the chains in the netlist and writes a bench that shifts
# a random pattern through all of them at once.
SCAN_SHIFT := build/scan_shift
TOP_FINAL_NETLIST ?= $(TOP_LAYOUT)/final.v
LANE_FINAL_NETLIST ?= $(LANE_LAYOUT)/final.v
TOP_SCAN_NETLIST := $(SCAN_SHIFT)/bahia_mcf.v
LANE_SCAN_NETLIST := $(SCAN_SHIFT)/mcf_lane.v

# The final netlists without fill and tap cells, which have no logic. Each
# level's layout folder may be set apart, for a top laid out with another
# revision's lanes.
SCAN_LAYOUTS ?= build
SCAN_LANE_LAYOUT ?= $(SCAN_LAYOUTS)/mcf_lane/layout
SCAN_TOP_LAYOUT ?= $(SCAN_LAYOUTS)/bahia_mcf/layout

$(LANE_SCAN_NETLIST): $(SCAN_LANE_LAYOUT)/final.v
$(TOP_SCAN_NETLIST): $(SCAN_TOP_LAYOUT)/final.v
$(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST):
	@mkdir -p $(@D)
	grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);' $< > $@

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE_SCAN_NETLIST) $(CELL_MODELS)/models.f checks/scan_shift.py
	@mkdir -p $(SCAN_SHIFT)/mcf_lane
	python3 checks/scan_shift.py $(LANE_SCAN_NETLIST) --top mcf_lane --clock clk --hold rst_n=1 \
	  --bench $(SCAN_SHIFT)/mcf_lane/scan_shift_tb.sv
	$(call run_poppy,scan_shift_tb,$(SCAN_SHIFT)/mcf_lane/shift.log,SCAN PASS,\
	  $(SCAN_SHIFT)/mcf_lane/scan_shift_tb.sv $(LANE_SCAN_NETLIST) $(MACRO_MODELS) -f $(CELL_MODELS)/models.f)

# Chains 0 to 3 run through the lanes, so the lane's netlist comes along.
scan-shift-top: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(CELL_MODELS)/models.f checks/scan_shift.py
	@mkdir -p $(SCAN_SHIFT)/bahia_mcf
	python3 checks/scan_shift.py $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) --top bahia_mcf --clock clk --clock pclk \
	  --hold rst_n=1 --hold presetn=1 --bench $(SCAN_SHIFT)/bahia_mcf/scan_shift_tb.sv
	$(call run_poppy,scan_shift_tb,$(SCAN_SHIFT)/bahia_mcf/shift.log,SCAN PASS,\
	  $(SCAN_SHIFT)/bahia_mcf/scan_shift_tb.sv $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(MACRO_MODELS) \
	  -f $(CELL_MODELS)/models.f)

# Floorplan, spare and size targets
# laypnr reads the DEF files. The script keeps to OpenROAD's Tcl, so
# openroad runs it as well.
TARGETS_OUT := build/targets
TARGETS_TOP_DEF ?= $(TOP_LAYOUT)/3_place.def
TARGETS_LANE_DEF ?= $(LANE_LAYOUT)/2_place.def
TARGETS_LANE_FLOORPLAN_DEF ?= $(LANE_LAYOUT)/1_floorplan.def
TARGETS_LANE_LEF ?= $(LANE_VIEWS)/mcf_lane.lef
TARGETS_LANE_PLACEMENT ?= $(LANE_LAYOUT)/2_place.odb

# The utilization target in percent, or "report" where the outline is fixed
# by an earlier revision and the utilization is whatever the cells give
TARGETS_UTILIZATION ?= 54.0

define run_targets
	@mkdir -p $(TARGETS_OUT)
	$(2) TARGETS_UTILIZATION=$(TARGETS_UTILIZATION) laypnr -threads 1 -no_splash -exit checks/targets.tcl \
	  > $(1) 2>&1 && status=0 || status=$$?; \
	  grep -E '^(pass|FAIL|info|targets| {6})' $(1) || tail -n 20 $(1); exit $$status
endef

targets-lane: $(TARGETS_LANE_PLACEMENT) checks/targets.tcl
	$(call run_targets,$(TARGETS_OUT)/mcf_lane.log,TARGETS_LEVEL=mcf_lane \
	  FLOORPLAN_DEF=$(TARGETS_LANE_FLOORPLAN_DEF) PLACED_DEF=$(TARGETS_LANE_DEF))

# The top is judged on whatever layout is there, and nothing is rebuilt for it.
targets-top: checks/targets.tcl
	$(call run_targets,$(TARGETS_OUT)/bahia_mcf.log,TARGETS_LEVEL=bahia_mcf \
	  LANE_LEF=$(TARGETS_LANE_LEF) LANE_DEF=$(TARGETS_LANE_DEF) PLACED_DEF=$(TARGETS_TOP_DEF))

# Equivalence of revision C's routed netlists with B1's RTL
# As for B1's routed netlists (eco.mk), with C's own synthesis stages as
# hints, since C is synthesized afresh. The netlists are taken as they stand.
C_EQ ?= build/c/equivalence
C_EQ_THREADS ?= $(CHECK_THREADS)
C_EQ_BUDGET_S ?= 900
C_ROUTED_NETLIST_mcf_lane ?= build/c/mcf_lane/layout/final.v
C_ROUTED_NETLIST_bahia_mcf ?= build/c/bahia_mcf/layout/final.v
C_EQ_STAGES_mcf_lane ?= build/c/mcf_lane/synth/stages
C_EQ_STAGES_bahia_mcf ?= build/c/bahia_mcf/synth/stages

# c_routed_equivalence TOP RTL_FILES REF_OPTIONS CLOCKS GOLDEN_X EXTRA_LINE
define c_routed_equivalence
	@for file in $(C_ROUTED_NETLIST_$(1)) $(C_EQ_STAGES_$(1)) $(B1)/rtl.applied; do \
	  test -e $$file || { echo "C equivalence of $(1): no $$file"; exit 1; }; \
	done
	rm -rf $(C_EQ)/$(1) && mkdir -p $(C_EQ)/$(1)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out $(3) \
	  --findings $(C_EQ)/$(1)/in/findings.txt -o $(C_EQ)/$(1)/in/ref.v $(2) \
	  > $(C_EQ)/$(1)/ref.log 2>&1 || { tail -n 20 $(C_EQ)/$(1)/ref.log; exit 1; }
	grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);' $(C_ROUTED_NETLIST_$(1)) \
	  | sed -e '/^module $(1) (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' \
	  > $(C_EQ)/$(1)/in/net.v
	@if grep -Eq '^ *(output .*)?scan_out[,;)]' $(C_EQ)/$(1)/in/net.v; then \
	  echo "scan_out is still a port of $(C_EQ)/$(1)/in/net.v"; exit 1; fi
	cp -r $(C_EQ_STAGES_$(1)) $(C_EQ)/$(1)/in/stages
	sed -e "s|'mcf_lane'|'$(1)'|" -e "s|^clock: .*|clock: [$(4)]|" -e "s|^golden_x: .*|golden_x: $(5)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e 's|@THREADS@|$(C_EQ_THREADS)|' -e 's|@BUDGET@|$(C_EQ_BUDGET_S)|' tools/eqcheck_lane.yaml > $(C_EQ)/$(1)/job.yaml
	$(if $(6),echo '$(6)' >> $(C_EQ)/$(1)/job.yaml)
	cd $$(realpath $(C_EQ)/$(1)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "C routed equivalence of $(1): exit $$status, see $(C_EQ)/$(1)/run.log"; exit 1; fi; }
	touch $(C_EQ)/$(1)/passed
endef

.PHONY: c-equiv-routed c-equiv-routed-lane c-equiv-routed-top

c-equiv-routed: c-equiv-routed-lane c-equiv-routed-top

c-equiv-routed-lane: tools/eqcheck_lane.yaml
	$(call c_routed_equivalence,mcf_lane,$(B1_LANE_RTL),,'clk',free)

# The lanes are compared at their pins. The top has clk and pclk, so the
# pulse guard is off and the crossings stay unchecked, as for B1's top.
c-equiv-routed-top: tools/eqcheck_lane.yaml
	$(call c_routed_equivalence,bahia_mcf,$(B1_TOP_RTL),--blackbox mcf_lane,'clk'$(comma) 'pclk',dont_care,control_rule: off)

# Derivative D's routed top against the same RTL, in a folder of its own. D
# takes C's synthesized top, so C's synthesis stages serve as its hints.
.PHONY: d-equiv-routed-top
d-equiv-routed-top: tools/eqcheck_lane.yaml
	$(MAKE) --no-print-directory c-equiv-routed-top C_EQ=$(D)/equivalence C_ROUTED_NETLIST_bahia_mcf=$(D_TOP_LAYOUT)/final.v

# CI
# Each step runs only if the ones before it passed. Coverage and mutants
# run on the frozen RTL with the bench.
CI_OUT := build/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := signoff-lane signoff-top sim-faults bench-b1-lane bench-b1-top bench-c-lane bench-c-top \
            lane-place lane-check eqcheck-lane early-lane early-top \
            c-lane-place early-c-lane early-c-top early-d-top
CI_MAKE := $(MAKE) --no-print-directory CHECK_THREADS=$(CHECK_THREADS) SYNTH_THREADS=$(CHECK_THREADS) \
           LANE_PNR_THREADS=$(CHECK_THREADS) TOP_PNR_THREADS=$(CHECK_THREADS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci: check-tools
	@passed=0; failed=0; remaining=$(words $(CI_STEPS)); \
	for step in $(CI_STEPS); do \
	  remaining=$$((remaining - 1)); \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; break; \
	  fi; \
	done; \
	if [ $$remaining -gt 0 ]; then \
	  echo "$$passed passed, $$failed failed, $$remaining skipped"; \
	else \
	  echo "$$passed passed, $$failed failed"; \
	fi; \
	[ $$failed -eq 0 ]

ci-signoff-lane:
	signoff run signoff/mcf_lane.toml -j $(CHECK_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/mcf_lane

ci-signoff-top:
	signoff run signoff/bahia_mcf.toml -j $(CHECK_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/bahia_mcf

# The shipped revisions' sources and benches: B1's patched copy at 889 ps,
# and C's at 813 ps with the converter run. D's top has C's sources and
# bench at C's clock, so its bench run would repeat C's top.
CI_BENCH_CHECKS := lock,design,bench

# The bench on each planted fault of tb/faults, three builds at a time; the
# step passes only when every fault makes its run fail.
ci-sim-faults:
	$(MAKE) --no-print-directory -j 3 sim-faults SIM_BUILD=$(CI_OUT)/bench SIM_JOBS=2

ci-bench-b1-lane: b1-rtl b1-tree
	signoff run signoff/mcf_lane_b1.toml -j $(CHECK_THREADS) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/mcf_lane_b1

ci-bench-b1-top: b1-rtl b1-tree
	signoff run signoff/bahia_mcf_b1.toml -j $(CHECK_THREADS) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bahia_mcf_b1

ci-bench-c-lane: b1-rtl c-tree
	signoff run signoff/mcf_lane_c.toml -j $(CHECK_THREADS) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/mcf_lane_c

ci-bench-c-top: b1-rtl c-tree
	signoff run signoff/bahia_mcf_c.toml -j $(CHECK_THREADS) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bahia_mcf_c

ci-lane-place: lane-place

ci-lane-check: lane-check

ci-eqcheck-lane: eqcheck-lane

ci-early-lane: $(LANE_LAYOUT)/2_place.odb
	signoff run signoff/mcf_lane.toml -j $(CHECK_THREADS) --early $(LANE_LAYOUT)/2_place.def --out $(CI_OUT)/mcf_lane.early

ci-early-top: build/bahia_mcf/synth/bahia_mcf.v
	signoff run signoff/bahia_mcf.toml -j $(CHECK_THREADS) --early build/bahia_mcf/synth/bahia_mcf.v --out $(CI_OUT)/bahia_mcf.early

# Revision C: the lane through global placement on A's outline, and the
# early sign-off of both levels. CI builds no lane views, so C's top is
# synthesized with the lane as a black box.
ci-c-lane-place: c-lane-place

ci-early-c-lane: c-lane-place
	signoff run signoff/mcf_lane_c.toml -j $(CHECK_THREADS) --early $(C_LANE_LAYOUT)/2_place.def --out $(CI_OUT)/mcf_lane_c.early

ci-early-c-top: build/c/bahia_mcf/synth/bahia_mcf.v
	signoff run signoff/bahia_mcf_c.toml -j $(CHECK_THREADS) --early $(C)/bahia_mcf/synth/bahia_mcf.v --out $(CI_OUT)/bahia_mcf_c.early

# Derivative D's top takes C's synthesized netlist as it stands
ci-early-d-top: build/c/bahia_mcf/synth/bahia_mcf.v
	signoff run signoff/bahia_mcf_d.toml -j $(CHECK_THREADS) --early $(C)/bahia_mcf/synth/bahia_mcf.v --out $(CI_OUT)/bahia_mcf_d.early

include tools/mutant_proofs.mk
