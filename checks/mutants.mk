# Surviving mutants of revision A, included by checks/checks.mk

MUTANT_OUT ?= build/mutants
MUTANT_PROOF_BUDGET_S ?= 2400
MUTANT_SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MUTANT_LANE_BENCH := tests/mcf_lane_tb.sv model/mcf_model_pkg.sv
MUTANT_LANE_RTL = rtl/lib/mcf_clock_gate.sv rtl/lib/mcf_history_ram.sv rtl/lib/mcf_tap_ram.sv \
                  $(wildcard rtl/lane/*.sv) $(wildcard rtl/macros/*.sv)

# Patches proved equal to the RTL, and the planted one that must differ
MUTANT_PROOFS := top_91 lane_97
MUTANT_PROOF_TOP_top_91 := bahia_mcf
MUTANT_PROOF_TOP_lane_97 := bahia_mcf
MUTANT_PLANTED := planted_bank_read

# Lemmas of the RTL that the proofs of mutants 91 and 97 rest on, each proved
# on the RTL alone by lemma.sh, and the changed designs on which a lemma must
# fail (lemma:change). top_91_alone is lemma top_91 without the invariant that
# makes it inductive. The _b1 targets run the same on B1's RTL, which is
# revision C's.
MUTANT_LEMMA_BUDGET_S ?= 3600
MUTANT_LEMMAS := top_91 lane_97
MUTANT_LEMMA_FAILS := top_91:no_drain top_91_alone:no_drain lane_97:double_lag

.PHONY: mutant-bench mutant-bench-kill mutant-proofs mutant-proof-planted \
        $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-proofs-b1 \
        $(addsuffix -b1,$(addprefix mutant-proof-,$(MUTANT_PROOFS))) mutant-lemmas mutant-lemmas-b1 mutant-lemma-planted \
        $(addprefix mutant-lemma-,$(MUTANT_LEMMAS)) $(addsuffix -b1,$(addprefix mutant-lemma-,$(MUTANT_LEMMAS)))

# lane_bench RTL_DIR OUT_DIR
# Built as the sign-off command builds a bench, with unknowns started at random.
define lane_bench
	@test -f "$(MUTANT_SIM_CELLS)" || { echo "cell model $(MUTANT_SIM_CELLS) not found, set FLOW_HOME"; exit 1; }
	@mkdir -p $(2)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module mcf_lane_tb --Mdir $(2)/obj -o Vmcf_lane_tb \
	  $(MUTANT_LANE_BENCH) $(subst rtl/,$(1)/,$(MUTANT_LANE_RTL)) $(MUTANT_SIM_CELLS) > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; exit 1; }
	$(2)/obj/Vmcf_lane_tb +verilator+rand+reset+1 +seed=1 +period_ns=0.889 > $(2)/run.log 2>&1 || true
endef

mutant-bench:
	$(call lane_bench,rtl,$(MUTANT_OUT)/lane_bench)
	@last=$$(grep -v '^- ' $(MUTANT_OUT)/lane_bench/run.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(MUTANT_OUT)/lane_bench/run.log; then \
	  grep 'waited' $(MUTANT_OUT)/lane_bench/run.log; echo "mcf_lane_tb: pass"; \
	else \
	  grep -m 5 "BENCH FAIL" $(MUTANT_OUT)/lane_bench/run.log; echo "mcf_lane_tb: FAIL, see $(MUTANT_OUT)/lane_bench/run.log"; exit 1; \
	fi

# The lane bench on lane mutant 27 must fail
mutant-bench-kill:
	rm -rf $(MUTANT_OUT)/lane_27
	mkdir -p $(MUTANT_OUT)/lane_27
	cp -r rtl $(MUTANT_OUT)/lane_27/rtl
	patch -s -p1 -d $(MUTANT_OUT)/lane_27 < tests/cases/mutants/lane_27.patch
	$(call lane_bench,$(MUTANT_OUT)/lane_27/rtl,$(MUTANT_OUT)/lane_27/bench)
	@log=$(MUTANT_OUT)/lane_27/bench/run.log; \
	if grep -q "^BENCH FAIL" $$log; then \
	  grep -m 3 "^BENCH FAIL" $$log; echo "lane_27: mcf_lane_tb fails on the mutant, as it must"; \
	else \
	  tail -n 5 $$log; echo "lane_27: mcf_lane_tb did not fail on the mutant"; exit 1; \
	fi

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# Each proof assumes the lemma of the same name, which mutant-lemmas proves.
$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	checks/mutant_proof/prove.sh $(MUTANT_PROOF_TOP_$*) tests/cases/mutants/$*.patch $(MUTANT_OUT)/proofs/$* \
	  $(MUTANT_PROOF_BUDGET_S) 12 checks/mutant_proof/lemmas/$*.patch

mutant-proofs-b1: $(addsuffix -b1,$(addprefix mutant-proof-,$(MUTANT_PROOFS)))

$(addsuffix -b1,$(addprefix mutant-proof-,$(MUTANT_PROOFS))): mutant-proof-%-b1: b1-rtl
	PROOF_RTL=$(B1)/rtl checks/mutant_proof/prove.sh $(MUTANT_PROOF_TOP_$*) tests/cases/mutants/$*.patch \
	  $(MUTANT_OUT)/proofs_b1/$* $(MUTANT_PROOF_BUDGET_S) 12 checks/mutant_proof/lemmas/$*.patch

# Exit 1 is a shown difference; a pass or no verdict fails the target.
# Top mutant 96 changes the outputs, so its proof under lemma lane_97 must
# show a difference as well.
mutant-proof-planted:
	@status=0; \
	checks/mutant_proof/prove.sh bahia_mcf tests/cases/mutants/$(MUTANT_PLANTED).patch $(MUTANT_OUT)/proofs/$(MUTANT_PLANTED) \
	  $(MUTANT_PROOF_BUDGET_S) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(MUTANT_PLANTED): the proof fails on the planted change, as it must"; \
	else echo "$(MUTANT_PLANTED): exit $$status, the proof did not show the planted change"; exit 1; fi
	@status=0; \
	checks/mutant_proof/prove.sh bahia_mcf tests/cases/mutants/top_96.patch $(MUTANT_OUT)/proofs/top_96_lane_97 \
	  $(MUTANT_PROOF_BUDGET_S) 12 checks/mutant_proof/lemmas/lane_97.patch || status=$$?; \
	if [ $$status -eq 1 ]; then echo "top_96: the proof under lane_97.patch shows the difference, as it must"; \
	else echo "top_96: exit $$status, the proof under lane_97.patch did not show the difference"; exit 1; fi

mutant-lemmas: $(addprefix mutant-lemma-,$(MUTANT_LEMMAS))

mutant-lemmas-b1: $(addsuffix -b1,$(addprefix mutant-lemma-,$(MUTANT_LEMMAS)))

$(addprefix mutant-lemma-,$(MUTANT_LEMMAS)): mutant-lemma-%:
	checks/mutant_proof/lemma.sh bahia_mcf checks/mutant_proof/lemmas/$*.patch $(MUTANT_OUT)/lemmas/$* $(MUTANT_LEMMA_BUDGET_S)

$(addsuffix -b1,$(addprefix mutant-lemma-,$(MUTANT_LEMMAS))): mutant-lemma-%-b1: b1-rtl
	PROOF_RTL=$(B1)/rtl checks/mutant_proof/lemma.sh bahia_mcf checks/mutant_proof/lemmas/$*.patch \
	  $(MUTANT_OUT)/lemmas_b1/$* $(MUTANT_LEMMA_BUDGET_S)

# Exit 1 is a shown violation; a pass or no verdict fails the target.
mutant-lemma-planted:
	@status=0; for pair in $(MUTANT_LEMMA_FAILS); do \
	  lemma=$${pair%%:*}; change=$${pair##*:}; result=0; \
	  checks/mutant_proof/lemma.sh bahia_mcf checks/mutant_proof/lemmas/$$lemma.patch $(MUTANT_OUT)/lemmas/$$lemma-$$change \
	    $(MUTANT_LEMMA_BUDGET_S) checks/mutant_proof/lemmas/$$change.patch || result=$$?; \
	  if [ $$result -eq 1 ]; then echo "$$lemma: fails on the RTL with $$change.patch, as it must"; \
	  else echo "$$lemma: exit $$result on the RTL with $$change.patch, not seen to fail"; status=1; fi; \
	done; exit $$status
