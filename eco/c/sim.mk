# Revision C testbench on a patched copy of the sources, at C's clock
# B1_PATCHES, B1_SIM_RUNS, B1_ARGS_* and b1_build come from eco/b1/sim.mk and
# SIM_ARGS_* from tb/sim.mk, which the top Makefile includes first.

C_TREE := build/c/tree
C_BENCH := build/c/bench
C_AGAINST_A := build/c/against_a
C_PERIOD_NS := 0.813
C_PATCHES := $(B1_PATCHES) eco/c/bench.patch

# Runs: every run of the B1 bench, then the converter run
C_SIM_RUNS := $(B1_SIM_RUNS) converter_rate
C_ARGS_converter_rate := +test=converter_rate +seed=12

.PHONY: c-tree c-sim c-rate-against-a c-rate-plants $(addprefix c-run-,$(C_SIM_RUNS))

# Patched copy
# B1's two patches and then C's, all with no fuzz, so an edit of rtl/ or tb/
# that moves their context stops the build here.
c-tree: $(C_TREE)/patched

$(C_TREE)/patched: $(C_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(C_TREE) && mkdir -p $(C_TREE)
	cp -r rtl tb model $(C_TREE)/
	for patch_file in $(C_PATCHES); do \
	  patch -d $(C_TREE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

# Verilator builds, on C's RTL and on revision A's
$(C_BENCH)/obj/Vbahia_mcf_tb: $(C_TREE)/patched
	$(call b1_build,$(C_TREE),$(C_TREE)/rtl,$(C_BENCH))

$(C_AGAINST_A)/obj/Vbahia_mcf_tb: $(C_TREE)/patched
	$(call b1_build,$(C_TREE),rtl,$(C_AGAINST_A))

# One run, judged as in tb/sim.mk: its last line is BENCH PASS and no line
# reports a failure. Verilator's closing lines start with a dash.
# c_run BUILD_FOLDER RUN EXTRA_ARGS LOG PERIOD_NS
define c_run
	mkdir -p $(1)/logs; \
	start=$$(date +%s.%N); \
	$(1)/obj/Vbahia_mcf_tb +verilator+quiet $(SIM_ARGS_$(2)) $(B1_ARGS_$(2)) $(C_ARGS_$(2)) $(3) +period_ns=$(5) \
	  > $(1)/logs/$(4).log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(1)/logs/$(4).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/logs/$(4).log; then passed=1; else passed=0; fi
endef

# c_report BUILD_FOLDER RUN, after c_run: the outcome, and the run added to
# the failed list
define c_report
	if [ $$passed = 1 ]; then \
	  echo "$(2): pass in $$seconds s"; grep "^FIGURE" $(1)/logs/$(2).log | sed 's/^/  /' || true; \
	else \
	  echo "$(2): FAIL in $$seconds s, see $(1)/logs/$(2).log"; grep -m 5 "BENCH FAIL" $(1)/logs/$(2).log; \
	  failed="$$failed $(2)"; \
	fi
endef

$(addprefix c-run-,$(C_SIM_RUNS)): c-run-%: $(C_BENCH)/obj/Vbahia_mcf_tb
	@failed=""; \
	$(call c_run,$(C_BENCH),$*,,$*,$(C_PERIOD_NS)); \
	$(call c_report,$(C_BENCH),$*); \
	[ -z "$$failed" ]

# Every run in one shell, even after a failure, with the failures listed at
# the end and the time of the whole list
c-sim: $(C_BENCH)/obj/Vbahia_mcf_tb
	@failed=""; list_start=$$(date +%s.%N); \
	$(foreach run,$(C_SIM_RUNS),\
	$(call c_run,$(C_BENCH),$(run),,$(run),$(C_PERIOD_NS)); \
	$(call c_report,$(C_BENCH),$(run)); \
	) \
	seconds=$$(echo "$$(date +%s.%N) - $$list_start" | bc); \
	if [ -n "$$failed" ]; then echo "c-sim: failed:$$failed ($$seconds s)"; exit 1; fi; \
	echo "c-sim: every run passed on the C tree at $(C_PERIOD_NS) ns, in $$seconds s"

# converter_rate on revision A's RTL
# It must fail through the dns comparison, first in a slot from the first gap
# slot to 255 slots after it, where A's delays have shifted, and it must pass
# with +rev=a, which shows that the run itself works on that RTL.
c-rate-against-a: $(C_AGAINST_A)/obj/Vbahia_mcf_tb
	@failed=""; log=$(C_AGAINST_A)/logs/converter_rate.log; \
	$(call c_run,$(C_AGAINST_A),converter_rate,,converter_rate,$(C_PERIOD_NS)); \
	gap=$$(sed -n -E 's/.*converter gap: slot ([0-9]+) .*/\1/p' $$log | head -n 1); \
	first=$$(grep -m 1 "BENCH FAIL" $$log || true); \
	slot=$$(echo "$$first" | sed -n -E 's/.*\] slot ([0-9]+) output [0-9]+: dns_sum expected.*/\1/p'); \
	if [ $$passed = 1 ]; then \
	  echo "converter_rate: passes on revision A, see $$log"; failed=1; \
	elif [ -z "$$gap" ] || [ -z "$$slot" ]; then \
	  echo "converter_rate: fails on revision A, but its first failure is no dns_sum comparison after a gap, see $$log"; \
	  echo "  $$first"; failed=1; \
	elif [ $$slot -lt $$gap ] || [ $$slot -gt $$((gap + 255)) ]; then \
	  echo "converter_rate: the first dns_sum failure is in slot $$slot, outside the 256 slots from gap slot $$gap"; failed=1; \
	else \
	  echo "converter_rate: fails on revision A in $$seconds s, first gap slot $$gap, $$(grep -c 'dns_sum expected' $$log) dns_sum failures, the first:"; \
	  echo "  $$first"; \
	fi; \
	$(call c_run,$(C_AGAINST_A),converter_rate,+rev=a,converter_rate_rev_a,$(C_PERIOD_NS)); \
	if [ $$passed = 1 ]; then echo "converter_rate +rev=a: pass in $$seconds s"; \
	else echo "converter_rate +rev=a: FAIL in $$seconds s, see $(C_AGAINST_A)/logs/converter_rate_rev_a.log"; failed=1; fi; \
	if [ -n "$$failed" ]; then echo "c-rate-against-a: failed"; exit 1; fi; \
	echo "c-rate-against-a: converter_rate fails on revision A from its first gap and passes there with +rev=a"

# Plants in converter_rate's own checks
# Each plant passes only when converter_rate fails on it through every check
# that its patterns name (separated by semicolons). At 889 ps a slot is slower
# than the converter, so samples are lost and no slot goes without one; that
# plant runs on the C bench as built. The one_gap plant edits a copy of the
# tree so that the run stops once one gap lies a delay range behind.
C_PLANTS := $(C_BENCH)/plants
C_PLANT_NAMES := slow_clock one_gap
C_PLANT_PERIOD_slow_clock := 0.889
C_PLANT_CATCH_slow_clock := lane [0-9]+ lost [0-9]+ converter samples;MS/s against the converter;lane [0-9]+ crossed 0 gap slots
C_PLANT_EDIT_one_gap := s/size\(\) < GAPS_CROSSED_MIN\)/size() < 1)/;s/\[GAPS_CROSSED_MIN - 1\]/[0]/
C_PLANT_CATCH_one_gap := lane [0-9]+ crossed 1 gap slots;only [0-9]+ outputs checked across a gap

.PHONY: $(addprefix c-rate-plant-,$(C_PLANT_NAMES))

c-rate-plants: $(addprefix c-rate-plant-,$(C_PLANT_NAMES))
	@echo "c-rate-plants: every plant failed converter_rate through the checks it names"

# c_catch NAME LOG PATTERNS, after c_run: clears caught unless the run failed
# through each pattern
define c_catch
	if [ $$passed = 1 ]; then echo "$(1): converter_rate passes on the plant, see $(2)"; caught=0; \
	else echo "$(1): converter_rate fails on the plant in $$seconds s"; fi; \
	IFS=';' read -r -a patterns <<< '$(3)'; \
	for pattern in "$${patterns[@]}"; do \
	  if grep -q -E "BENCH FAIL .*$$pattern" $(2); then \
	    grep -m 1 -E "BENCH FAIL .*$$pattern" $(2) | sed 's/^/  /'; \
	  else \
	    echo "  no failure matches '$$pattern'"; caught=0; \
	  fi; \
	done
endef

c-rate-plant-slow_clock: $(C_BENCH)/obj/Vbahia_mcf_tb
	@caught=1; \
	$(call c_run,$(C_BENCH),converter_rate,,plant_slow_clock,$(C_PLANT_PERIOD_slow_clock)); \
	$(call c_catch,slow_clock,$(C_BENCH)/logs/plant_slow_clock.log,$(C_PLANT_CATCH_slow_clock)); \
	[ $$caught = 1 ]

$(C_PLANTS)/one_gap/planted: $(C_TREE)/patched eco/c/sim.mk
	rm -rf $(C_PLANTS)/one_gap && mkdir -p $(C_PLANTS)/one_gap
	cp -r $(C_TREE)/rtl $(C_TREE)/tb $(C_TREE)/model $(C_PLANTS)/one_gap/
	sed -i -E '$(C_PLANT_EDIT_one_gap)' $(C_PLANTS)/one_gap/tb/bahia_mcf_c_tests.svh
	@if cmp -s $(C_TREE)/tb/bahia_mcf_c_tests.svh $(C_PLANTS)/one_gap/tb/bahia_mcf_c_tests.svh; then \
	  echo "one_gap: the edit changed nothing"; exit 1; fi
	touch $@

# The copy is made by the rule above, since make expands a recipe's file
# lists before its first line runs.
$(C_PLANTS)/one_gap/bench/obj/Vbahia_mcf_tb: $(C_PLANTS)/one_gap/planted
	$(call b1_build,$(C_PLANTS)/one_gap,$(C_PLANTS)/one_gap/rtl,$(C_PLANTS)/one_gap/bench)

c-rate-plant-one_gap: $(C_PLANTS)/one_gap/bench/obj/Vbahia_mcf_tb
	@caught=1; \
	$(call c_run,$(C_PLANTS)/one_gap/bench,converter_rate,,converter_rate,$(C_PERIOD_NS)); \
	$(call c_catch,one_gap,$(C_PLANTS)/one_gap/bench/logs/converter_rate.log,$(C_PLANT_CATCH_one_gap)); \
	[ $$caught = 1 ]
