# Revision B1 testbench on a patched copy of the sources
# SIM_RUNS, SIM_ARGS_*, SIM_CELLS and SIM_PERIOD_NS come from tb/sim.mk, which
# the top Makefile includes first.

B1_TREE := build/b1/tree
B1_BENCH := build/b1/bench
B1_AGAINST_A := build/b1/against_a
B1_SIM_JOBS := 4
B1_PATCHES := eco/b1/rtl.patch eco/b1/bench.patch

# Runs: every run of tb/sim.mk, then the directed B1 runs
B1_DIRECTED_RUNS := low_clamp gap_delays
B1_SIM_RUNS := $(SIM_RUNS) $(SIM_RUNS_B1) $(B1_DIRECTED_RUNS)
B1_ARGS_low_clamp := +test=low_clamp +seed=10
B1_ARGS_gap_delays := +test=gap_delays +seed=11

# What each directed run's checks print when they catch revision A, one
# pattern for each check, separated by semicolons
B1_CATCH_low_clamp := saturated dns [IQ] is -32768;full negative scale: dns [IQ] is -32768
B1_CATCH_gap_delays := gap delay:

.PHONY: b1-tree b1-sim b1-sim-against-a $(addprefix b1-run-,$(B1_SIM_RUNS))

# Patched copy
# A fresh copy each time. Both patches must apply with no fuzz, so an edit of
# rtl/ or tb/ that moves their context stops the build here.
b1-tree: $(B1_TREE)/patched

$(B1_TREE)/patched: $(B1_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(B1_TREE) && mkdir -p $(B1_TREE)
	cp -r rtl tb model $(B1_TREE)/
	for patch_file in $(B1_PATCHES); do \
	  patch -d $(B1_TREE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

# Verilator build
# Runs in the source folder because tb/files.f names its files from there.
# b1_build SOURCE_FOLDER RTL_FOLDER BUILD_FOLDER
define b1_build
	@test -f "$(SIM_CELLS)" || { echo "cell model $(SIM_CELLS) not found, set FLOW_HOME"; exit 1; }
	rm -rf $(3)/obj && mkdir -p $(3)
	cd $(1) && verilator --binary --timing -j $(B1_SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module bahia_mcf_tb --Mdir $(abspath $(3))/obj -o Vbahia_mcf_tb \
	  -f tb/files.f $(foreach part,lib macros lane top,$(wildcard $(abspath $(2))/$(part)/*.sv)) $(SIM_CELLS) \
	  > $(abspath $(3))/build.log 2>&1 || { tail -n 20 $(abspath $(3))/build.log; exit 1; }
endef

$(B1_BENCH)/obj/Vbahia_mcf_tb: $(B1_TREE)/patched
	$(call b1_build,$(B1_TREE),$(B1_TREE)/rtl,$(B1_BENCH))

$(B1_AGAINST_A)/obj/Vbahia_mcf_tb: $(B1_TREE)/patched
	$(call b1_build,$(B1_TREE),rtl,$(B1_AGAINST_A))

# One run: passes only when its last line is BENCH PASS and no line reports a
# failure, as in tb/sim.mk. Verilator's closing lines start with a dash.
# b1_run BUILD_FOLDER RUN EXTRA_ARGS LOG
define b1_run
	mkdir -p $(1)/logs; \
	start=$$(date +%s.%N); \
	$(1)/obj/Vbahia_mcf_tb +verilator+quiet $(SIM_ARGS_$(2)) $(B1_ARGS_$(2)) $(3) +period_ns=$(SIM_PERIOD_NS) \
	  > $(1)/logs/$(4).log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(1)/logs/$(4).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/logs/$(4).log; then passed=1; else passed=0; fi
endef

$(addprefix b1-run-,$(B1_SIM_RUNS)): b1-run-%: $(B1_BENCH)/obj/Vbahia_mcf_tb
	@$(call b1_run,$(B1_BENCH),$*,,$*); \
	if [ $$passed = 1 ]; then echo "$*: pass in $$seconds s"; \
	else echo "$*: FAIL in $$seconds s, see $(B1_BENCH)/logs/$*.log"; grep -m 5 "BENCH FAIL" $(B1_BENCH)/logs/$*.log; exit 1; fi

# Every run, even after a failure, with the failures listed at the end
b1-sim: $(B1_BENCH)/obj/Vbahia_mcf_tb
	@failed=""; \
	for run in $(B1_SIM_RUNS); do \
	  $(MAKE) --no-print-directory b1-run-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "b1-sim: failed:$$failed"; exit 1; fi; \
	echo "b1-sim: every run passed on the patched RTL"

# Directed runs on revision A's RTL
# Each must fail through its own check with the bench's B1 expectations, and
# pass with +rev=a, which shows that the bench itself works on that RTL.
b1-sim-against-a: $(B1_AGAINST_A)/obj/Vbahia_mcf_tb
	@failed=""; \
	$(foreach run,$(B1_DIRECTED_RUNS),\
	$(call b1_run,$(B1_AGAINST_A),$(run),,$(run)); \
	if [ $$passed = 1 ]; then \
	  echo "$(run): passes on revision A, see $(B1_AGAINST_A)/logs/$(run).log"; failed="$$failed $(run)"; \
	else \
	  echo "$(run): fails on revision A in $$seconds s"; \
	fi; \
	IFS=';' read -r -a patterns <<< '$(B1_CATCH_$(run))'; \
	for pattern in "$${patterns[@]}"; do \
	  catches=$$(grep -c -E "BENCH FAIL .*$$pattern" $(B1_AGAINST_A)/logs/$(run).log || true); \
	  if [ "$$catches" -gt 0 ] 2>/dev/null; then \
	    echo "  $$catches failures from the check, the first:"; \
	    grep -m 1 -E "BENCH FAIL .*$$pattern" $(B1_AGAINST_A)/logs/$(run).log | sed 's/^/  /'; \
	  else \
	    echo "  no failure matches '$$pattern'"; failed="$$failed $(run)"; \
	  fi; \
	done; \
	$(call b1_run,$(B1_AGAINST_A),$(run),+rev=a,$(run)_rev_a); \
	if [ $$passed = 1 ]; then echo "$(run) +rev=a: pass in $$seconds s"; \
	else echo "$(run) +rev=a: FAIL in $$seconds s, see $(B1_AGAINST_A)/logs/$(run)_rev_a.log"; failed="$$failed $(run)_rev_a"; fi; \
	) \
	if [ -n "$$failed" ]; then echo "b1-sim-against-a: failed:$$failed"; exit 1; fi; \
	echo "b1-sim-against-a: the B1 checks fail on revision A and the bench passes there with +rev=a"

# Plants in the B1 bench's minimum-count checks
# Each directed run fails when it has checked too few outputs, so that a run
# that stops checking cannot pass. Each plant below weakens the stimulus of
# one run in a copy of the patched tree; the target passes only when that run
# then fails through the count check named by its pattern. Edits are sed
# expressions on tb/bahia_mcf_b1_tests.svh.
B1_PLANTS := build/b1/plants
B1_PLANT_NAMES := short_window probes_off no_gaps
B1_PLANT_RUN_short_window := low_clamp
B1_PLANT_EDIT_short_window := s/wait_slots\(290\);/wait_slots(200);/
B1_PLANT_CATCH_short_window := only [0-9]+ saturated outputs at full negative scale
B1_PLANT_RUN_probes_off := gap_delays
B1_PLANT_EDIT_probes_off := s/(probes_on = 1.b)1;/\10;/
B1_PLANT_CATCH_probes_off := only 0 delay probes checked
B1_PLANT_RUN_no_gaps := gap_delays
B1_PLANT_EDIT_no_gaps := s/^( +)gaps_at_each_position\(\);/\1wait_slots(1);/
B1_PLANT_CATCH_no_gaps := only 0 delay probes read across a gap

.PHONY: b1-bench-plants $(addprefix b1-plant-,$(B1_PLANT_NAMES))

b1-bench-plants:
	@failed=""; \
	for plant in $(B1_PLANT_NAMES); do \
	  $(MAKE) --no-print-directory b1-plant-$$plant || failed="$$failed $$plant"; \
	done; \
	if [ -n "$$failed" ]; then echo "b1-bench-plants: not caught:$$failed"; exit 1; fi; \
	echo "b1-bench-plants: every plant failed its run through the count check"

define b1_plant_rule
$(B1_PLANTS)/$(1)/planted: $(B1_TREE)/patched eco/b1/sim.mk
	rm -rf $(B1_PLANTS)/$(1) && mkdir -p $(B1_PLANTS)/$(1)
	cp -r $(B1_TREE)/rtl $(B1_TREE)/tb $(B1_TREE)/model $(B1_PLANTS)/$(1)/
	sed -i -E '$(B1_PLANT_EDIT_$(1))' $(B1_PLANTS)/$(1)/tb/bahia_mcf_b1_tests.svh
	@if cmp -s $(B1_TREE)/tb/bahia_mcf_b1_tests.svh $(B1_PLANTS)/$(1)/tb/bahia_mcf_b1_tests.svh; then \
	  echo "$(1): the plant changed nothing"; exit 1; fi
	touch $$@

# The copy is made by the rule above, since make expands a recipe's file
# lists before its first line runs.
b1-plant-$(1): $(B1_PLANTS)/$(1)/planted
	$$(call b1_build,$(B1_PLANTS)/$(1),$(B1_PLANTS)/$(1)/rtl,$(B1_PLANTS)/$(1)/bench)
	@$$(call b1_run,$(B1_PLANTS)/$(1)/bench,$(B1_PLANT_RUN_$(1)),,$(B1_PLANT_RUN_$(1))); \
	log=$(B1_PLANTS)/$(1)/bench/logs/$(B1_PLANT_RUN_$(1)).log; \
	if [ $$$$passed = 1 ]; then echo "$(1): $(B1_PLANT_RUN_$(1)) passed on the plant, see $$$$log"; exit 1; fi; \
	if grep -q -E "BENCH FAIL .*$(B1_PLANT_CATCH_$(1))" $$$$log; then \
	  echo "$(1): $(B1_PLANT_RUN_$(1)) fails on the plant in $$$$seconds s:"; \
	  grep -m 1 -E "BENCH FAIL .*$(B1_PLANT_CATCH_$(1))" $$$$log | sed 's/^/  /'; \
	else \
	  echo "$(1): $(B1_PLANT_RUN_$(1)) fails on the plant, but no failure matches '$(B1_PLANT_CATCH_$(1))', see $$$$log"; exit 1; \
	fi
endef
$(foreach plant,$(B1_PLANT_NAMES),$(eval $(call b1_plant_rule,$(plant))))
