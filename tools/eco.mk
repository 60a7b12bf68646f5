# Revision B1: patched RTL, dry run on the synthesized netlists and its
# equivalence, included by the top Makefile

B1 := build/b1
B1_THREADS ?= 2
B1_PATCH := eco/b1/rtl.patch
B1_LANE_RTL := $(patsubst rtl/%,$(B1)/rtl/%,$(LANE_RTL))
B1_TOP_RTL := $(patsubst rtl/%,$(B1)/rtl/%,$(TOP_RTL))

.PHONY: b1-rtl b1-dry-run b1-dry-run-lane b1-dry-run-top b1-equiv b1-equiv-lane b1-equiv-top

# Patched RTL
# A fresh copy of rtl/ each time, and the patch must apply with no fuzz.
b1-rtl: $(B1)/rtl.applied

$(B1)/rtl.applied: $(B1_PATCH) $(shell find rtl -type f)
	rm -rf $(B1)/rtl $@ && mkdir -p $(B1)
	cp -r rtl $(B1)/rtl
	patch -d $(B1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(B1_PATCH)
	touch $@

# Dry run
# laypnr runs the OpenROAD script on a level's synthesized netlist. The
# written netlist is the target, and is removed when the run fails.
define run_b1_dry_run
	rm -rf $(@D) && mkdir -p $(@D)
	B1_LEVEL=$(1) B1_NETLIST=build/$(1)/synth/$(1).v B1_OUT=$(@D) B1_THREADS=$(B1_THREADS) \
	  laypnr -threads $(B1_THREADS) -no_splash -exit eco/b1/dry_run.tcl > $(@D)/dry_run.log 2>&1 \
	  || { tail -n 20 $(@D)/dry_run.log; rm -f $@; exit 1; }
	@cat $(@D)/summary.txt
endef

B1_DRY_RUN_INPUTS := eco/b1/dry_run.tcl flow/common/platform.tcl

b1-dry-run: b1-dry-run-lane b1-dry-run-top
b1-dry-run-lane: $(B1)/dry_run/mcf_lane/mcf_lane.v
b1-dry-run-top: $(B1)/dry_run/bahia_mcf/bahia_mcf.v

$(B1)/dry_run/mcf_lane/mcf_lane.v: $(B1_DRY_RUN_INPUTS) build/mcf_lane/synth/mcf_lane.v \
                                   constraints/mcf_lane_func.sdc constraints/mcf_lane_common.tcl
	$(call run_b1_dry_run,mcf_lane)

$(B1)/dry_run/bahia_mcf/bahia_mcf.v: $(B1_DRY_RUN_INPUTS) build/bahia_mcf/synth/bahia_mcf.v \
                                     constraints/bahia_mcf_func.sdc constraints/bahia_mcf_common.tcl \
                                     $(wildcard build/mcf_lane/views/mcf_lane_slow.lib build/mcf_lane/views/mcf_lane.lef)
	$(call run_b1_dry_run,bahia_mcf)

# Equivalence of the dry run's netlists with the patched RTL
# The lane's job file serves both levels, with the top's name and clocks put
# in. The lane's SRAMs and, at the top, the lanes are compared at their
# pins. The top has clk and pclk, so the pulse guard is off there and its
# crossings stay unchecked. Its reference has an x where the alignment
# buffer reads past entry 30 (see in/findings.txt), which fails golden_x:
# free even for revision A, so the top takes dont_care. Each job reads its
# inputs from in/ and runs in the real path, because build/ is a link.
# EQ_LIBS comes from check.mk.
B1_EQ := $(B1)/equivalence
B1_EQ_BUDGET_S ?= 900

# b1_equivalence TOP RTL_FILES REF_OPTIONS CLOCKS GOLDEN_X EXTRA_LINE
define b1_equivalence
	rm -rf $(B1_EQ)/$(1) && mkdir -p $(B1_EQ)/$(1)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) $(3) --findings $(B1_EQ)/$(1)/in/findings.txt \
	  -o $(B1_EQ)/$(1)/in/ref.v $(2) > $(B1_EQ)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(B1_EQ)/$(1)/ref.log; exit 1; }
	cp $(B1)/dry_run/$(1)/$(1).v $(B1_EQ)/$(1)/in/net.v
	cp -r build/$(1)/synth/stages $(B1_EQ)/$(1)/in/stages
	sed -e "s|'mcf_lane'|'$(1)'|" -e "s|^clock: .*|clock: [$(4)]|" -e "s|^golden_x: .*|golden_x: $(5)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e 's|@THREADS@|$(B1_THREADS)|' -e 's|@BUDGET@|$(B1_EQ_BUDGET_S)|' tools/eqcheck_lane.yaml > $(B1_EQ)/$(1)/job.yaml
	$(if $(6),echo '$(6)' >> $(B1_EQ)/$(1)/job.yaml)
	cd $$(realpath $(B1_EQ)/$(1)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "B1 equivalence of $(1): exit $$status, see $(B1_EQ)/$(1)/run.log"; exit 1; fi; }
	touch $(B1_EQ)/$(1)/passed
endef

b1-equiv: b1-equiv-lane b1-equiv-top
b1-equiv-lane: $(B1_EQ)/mcf_lane/passed
b1-equiv-top: $(B1_EQ)/bahia_mcf/passed

$(B1_EQ)/mcf_lane/passed: $(B1)/dry_run/mcf_lane/mcf_lane.v $(B1)/rtl.applied tools/eqcheck_lane.yaml
	$(call b1_equivalence,mcf_lane,$(B1_LANE_RTL),,'clk',free)

$(B1_EQ)/bahia_mcf/passed: $(B1)/dry_run/bahia_mcf/bahia_mcf.v $(B1)/rtl.applied tools/eqcheck_lane.yaml
	$(call b1_equivalence,bahia_mcf,$(B1_TOP_RTL),--blackbox mcf_lane,'clk'$(comma) 'pclk',dont_care,control_rule: off)

# Revision B1 layout: metal-only changes on revision A's routed databases
# laypnr runs each level's script in eco/b1 on A's final database, read from
# A's layout folder, and writes B1's database, DEF, netlist and SPEF. The
# lane is done first: the top reads its B1 views and merges its B1 GDS.
B1_PNR_THREADS ?= 4
B1_LANE_LAYOUT := $(B1)/mcf_lane/layout
B1_LANE_VIEWS := $(B1)/mcf_lane/views
B1_TOP_LAYOUT := $(B1)/bahia_mcf/layout
B1_ECO_COMMON := eco/b1/common.tcl flow/common/platform.tcl flow/common/checks.tcl

B1_LANE_ENV := RESULTS_DIR=$(abspath $(LANE_LAYOUT)) REPORTS_DIR=$(abspath $(B1_LANE_LAYOUT))/reports \
               B1_OUT=$(abspath $(B1_LANE_LAYOUT)) SDC_FILE=$(abspath $(LANE_SDC))
B1_TOP_ENV := NUM_CORES=$(B1_PNR_THREADS) RESULTS_DIR=$(abspath $(TOP_LAYOUT)) \
              REPORTS_DIR=$(abspath $(B1_TOP_LAYOUT))/reports B1_OUT=$(abspath $(B1_TOP_LAYOUT)) \
              LANE_VIEWS=$(abspath $(B1_LANE_VIEWS)) ADDITIONAL_LEFS=$(abspath $(B1_LANE_VIEWS))/mcf_lane.lef

# run_b1_eco LOG ENV SCRIPT: the outputs go when the script fails, so that
# a half-written B1 database is never taken for a result.
define run_b1_eco
	@mkdir -p $(@D)
	$(2) laypnr -threads $(B1_PNR_THREADS) -no_splash -exit $(3) > $(1) 2>&1 \
	  || { tail -n 30 $(1); rm -f $(@D)/final.odb $(@D)/final.def $(@D)/final.v $(@D)/final.spef; exit 1; }
	@grep -h '^b1: ' $(1)
endef

.PHONY: b1-lane-eco b1-top-eco b1-views b1-equiv-routed b1-equiv-routed-lane b1-equiv-routed-top \
        signoff-b1-lane signoff-b1-top

b1-lane-eco: $(B1_LANE_LAYOUT)/final.def $(B1_LANE_LAYOUT)/final.gds
b1-views: $(B1_LANE_VIEWS)/mcf_lane.lef $(B1_LANE_VIEWS)/mcf_lane_slow.lib \
          $(B1_LANE_VIEWS)/mcf_lane_typical.lib $(B1_LANE_VIEWS)/mcf_lane_fast.lib
b1-top-eco: $(B1_TOP_LAYOUT)/final.def $(B1_TOP_LAYOUT)/final.gds

$(B1_LANE_LAYOUT)/final.odb $(B1_LANE_LAYOUT)/final.def $(B1_LANE_LAYOUT)/final.v $(B1_LANE_LAYOUT)/final.spef &: \
    $(LANE_LAYOUT)/final.odb eco/b1/lane_eco.tcl $(B1_ECO_COMMON) $(LANE_FLOW)/load.tcl $(LANE_FLOW)/config.tcl
	$(call run_b1_eco,$(B1_LANE_LAYOUT)/eco.log,$(B1_LANE_ENV),eco/b1/lane_eco.tcl)

$(B1_TOP_LAYOUT)/final.odb $(B1_TOP_LAYOUT)/final.def $(B1_TOP_LAYOUT)/final.v $(B1_TOP_LAYOUT)/final.spef &: \
    $(TOP_LAYOUT)/final.odb eco/b1/top_eco.tcl $(B1_ECO_COMMON) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/config.tcl \
    $(B1_LANE_VIEWS)/mcf_lane.lef $(B1_LANE_VIEWS)/mcf_lane_slow.lib $(B1_LANE_VIEWS)/mcf_lane_fast.lib
	$(call run_b1_eco,$(B1_TOP_LAYOUT)/eco.log,$(B1_TOP_ENV),eco/b1/top_eco.tcl)

# The change scripts' guard on planted records: it must accept 29 spare
# gates in a change and refuse 30, or a gate that is no spare.
.PHONY: b1-guard-test
b1-guard-test:
	@mkdir -p $(B1)/guard_test
	B1_OUT=$(abspath $(B1)/guard_test) laypnr -threads 1 -no_splash -exit eco/b1/guard_test.tcl \
	  > $(B1)/guard_test/guard_test.log 2>&1 || { grep -h 'guard test' $(B1)/guard_test/guard_test.log; tail -n 5 $(B1)/guard_test/guard_test.log; exit 1; }
	@grep -h '^guard test: ' $(B1)/guard_test/guard_test.log

# B1 lane views, each corner in a session of its own as for revision A
define run_b1_view
	@mkdir -p $(B1_LANE_VIEWS)
	RESULTS_DIR=$(abspath $(B1_LANE_LAYOUT)) REPORTS_DIR=$(abspath $(B1_LANE_LAYOUT))/reports \
	  SDC_FILE=$(abspath $(LANE_SDC)) VIEWS_DIR=$(abspath $(B1_LANE_VIEWS)) CORNERS=$(1) MCF_TIMING_VIEW=1 VIEWS_LEF=$(2) \
	  laypnr -threads $(B1_PNR_THREADS) -no_splash -exit $(LANE_FLOW)/views.tcl \
	  > $(B1_LANE_VIEWS)/$(1).log 2>&1 || { tail -n 30 $(B1_LANE_VIEWS)/$(1).log; exit 1; }
endef

$(B1_LANE_VIEWS)/mcf_lane_slow.lib $(B1_LANE_VIEWS)/mcf_lane.lef &: $(B1_LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_b1_view,slow,1)

$(B1_LANE_VIEWS)/mcf_lane_typical.lib: $(B1_LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_b1_view,typical,0)

$(B1_LANE_VIEWS)/mcf_lane_fast.lib: $(B1_LANE_LAYOUT)/final.odb $(LANE_FLOW)/views.tcl
	$(call run_b1_view,fast,0)

# B1 GDS
# As for revision A: KLayout streams the DEF with the kit's cells, and the
# top merges the B1 lane. The technology files sit beside the DEFs.
$(B1_LANE_LAYOUT)/klayout.lyt: $(LANE_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LANE_LEFS) --reference-dir $(B1_LANE_LAYOUT)

$(B1_LANE_LAYOUT)/final.gds: $(B1_LANE_LAYOUT)/final.def $(B1_LANE_LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mcf_lane -rd in_def=$(abspath $<) \
	  -rd in_files="$(LANE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(B1_LANE_LAYOUT))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(B1_LANE_LAYOUT)/final_gds.log 2>&1 || { tail -n 30 $(B1_LANE_LAYOUT)/final_gds.log; exit 1; }
	$(GDS_DATES) $@ >> $(B1_LANE_LAYOUT)/final_gds.log 2>&1 || { rm -f $@; tail -n 5 $(B1_LANE_LAYOUT)/final_gds.log; exit 1; }

B1_TOP_LEFS := $(filter-out %/mcf_lane.lef,$(TOP_LEFS)) $(abspath $(B1_LANE_VIEWS))/mcf_lane.lef

$(B1_TOP_LAYOUT)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(B1_LANE_VIEWS)/mcf_lane.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(B1_TOP_LEFS) --reference-dir $(B1_TOP_LAYOUT)

$(B1_TOP_LAYOUT)/final.gds: $(B1_TOP_LAYOUT)/final.def $(B1_TOP_LAYOUT)/klayout.lyt $(B1_LANE_LAYOUT)/final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bahia_mcf -rd in_def=$(abspath $<) \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(B1_LANE_LAYOUT))/final.gds" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(B1_TOP_LAYOUT))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B1_TOP_LAYOUT)/final_gds.log 2>&1 \
	  || { tail -n 30 $(B1_TOP_LAYOUT)/final_gds.log; exit 1; }
	$(GDS_DATES) $@ >> $(B1_TOP_LAYOUT)/final_gds.log 2>&1 || { rm -f $@; tail -n 5 $(B1_TOP_LAYOUT)/final_gds.log; exit 1; }

# Equivalence of the B1 routed netlists with the patched RTL
# As for the dry run, with the scan outputs taken off the reference and off
# a copy of the netlist, and fill and tap cells, which have no logic, left
# out. The netlists can be pointed elsewhere, for a control run on A's.
B1_EQ_ROUTED ?= $(B1)/equivalence_routed
B1_ROUTED_NETLIST_mcf_lane ?= $(B1_LANE_LAYOUT)/final.v
B1_ROUTED_NETLIST_bahia_mcf ?= $(B1_TOP_LAYOUT)/final.v

# b1_routed_equivalence TOP RTL_FILES REF_OPTIONS CLOCKS GOLDEN_X EXTRA_LINE
define b1_routed_equivalence
	rm -rf $(B1_EQ_ROUTED)/$(1) && mkdir -p $(B1_EQ_ROUTED)/$(1)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out $(3) \
	  --findings $(B1_EQ_ROUTED)/$(1)/in/findings.txt -o $(B1_EQ_ROUTED)/$(1)/in/ref.v $(2) \
	  > $(B1_EQ_ROUTED)/$(1)/ref.log 2>&1 || { tail -n 20 $(B1_EQ_ROUTED)/$(1)/ref.log; exit 1; }
	grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);' $(B1_ROUTED_NETLIST_$(1)) \
	  | sed -e '/^module $(1) (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' \
	  > $(B1_EQ_ROUTED)/$(1)/in/net.v
	@if grep -Eq '^ *(output .*)?scan_out[,;)]' $(B1_EQ_ROUTED)/$(1)/in/net.v; then \
	  echo "scan_out is still a port of $(B1_EQ_ROUTED)/$(1)/in/net.v"; exit 1; fi
	cp -r build/$(1)/synth/stages $(B1_EQ_ROUTED)/$(1)/in/stages
	sed -e "s|'mcf_lane'|'$(1)'|" -e "s|^clock: .*|clock: [$(4)]|" -e "s|^golden_x: .*|golden_x: $(5)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e 's|@THREADS@|$(B1_THREADS)|' -e 's|@BUDGET@|$(B1_EQ_BUDGET_S)|' tools/eqcheck_lane.yaml > $(B1_EQ_ROUTED)/$(1)/job.yaml
	$(if $(6),echo '$(6)' >> $(B1_EQ_ROUTED)/$(1)/job.yaml)
	cd $$(realpath $(B1_EQ_ROUTED)/$(1)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "B1 routed equivalence of $(1): exit $$status, see $(B1_EQ_ROUTED)/$(1)/run.log"; exit 1; fi; }
	touch $(B1_EQ_ROUTED)/$(1)/passed
endef

b1-equiv-routed: b1-equiv-routed-lane b1-equiv-routed-top
b1-equiv-routed-lane: $(B1_EQ_ROUTED)/mcf_lane/passed
b1-equiv-routed-top: $(B1_EQ_ROUTED)/bahia_mcf/passed

$(B1_EQ_ROUTED)/mcf_lane/passed: $(B1_ROUTED_NETLIST_mcf_lane) $(B1)/rtl.applied tools/eqcheck_lane.yaml
	$(call b1_routed_equivalence,mcf_lane,$(B1_LANE_RTL),,'clk',free)

$(B1_EQ_ROUTED)/bahia_mcf/passed: $(B1_ROUTED_NETLIST_bahia_mcf) $(B1)/rtl.applied tools/eqcheck_lane.yaml
	$(call b1_routed_equivalence,bahia_mcf,$(B1_TOP_RTL),--blackbox mcf_lane,'clk'$(comma) 'pclk',dont_care,control_rule: off)

# B1 sign-off
# The lane first: the top's levels check reads the lane's report. Both
# configurations take the patched RTL (b1-rtl), the patched bench (b1-tree,
# eco/b1/sim.mk) and the dry run's netlists as their synthesized ones. They
# do not record, as A's targets do not: the B1 rows are in runs/signoff.csv,
# and a run whose figures move is recorded by a separate run with --record.
# The top's run has a phase of make signoff to itself beside the own checks.
B1_SIGNOFF_THREADS ?= 4
B1_TOP_SIGNOFF_THREADS ?= 8

signoff-b1-lane: b1-rtl b1-tree b1-dry-run-lane b1-lane-eco b1-views
	signoff run signoff/mcf_lane_b1.toml -j $(B1_SIGNOFF_THREADS) --out $(B1)/signoff/mcf_lane

signoff-b1-top: b1-rtl b1-tree b1-dry-run-top b1-top-eco
	signoff run signoff/bahia_mcf_b1.toml -j $(B1_TOP_SIGNOFF_THREADS) --out $(B1)/signoff/bahia_mcf
