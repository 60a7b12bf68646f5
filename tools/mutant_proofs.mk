# eqcheck on a surviving mutant of the top, included by tools/check.mk

MUTANT_EQ_OUT ?= build/mutants/equivalence
MUTANT_EQ_BUDGET_S ?= 900
MUTANT_EQ_PATCH ?= tests/cases/mutants/top_91.patch

.PHONY: mutant-equivalence

# gatesyn writes the reference of the RTL and synthesizes the patched copy
# flat. The job compares the two after a reset of both clock domains, with
# scan_en held at 0.
mutant-equivalence: $(TOP_RTL) $(MUTANT_EQ_PATCH)
	rm -rf $(MUTANT_EQ_OUT) && mkdir -p $(MUTANT_EQ_OUT)/in/stages $(MUTANT_EQ_OUT)/gate
	cp -r rtl $(MUTANT_EQ_OUT)/gate/rtl
	patch -s -p1 -d $(MUTANT_EQ_OUT)/gate < $(MUTANT_EQ_PATCH)
	gatesyn ref --top bahia_mcf $(addprefix --lib ,$(EQ_LIBS)) --findings $(MUTANT_EQ_OUT)/in/findings.txt \
	  -o $(MUTANT_EQ_OUT)/in/ref.v $(TOP_RTL) > $(MUTANT_EQ_OUT)/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_EQ_OUT)/ref.log; exit 1; }
	cd $(MUTANT_EQ_OUT)/gate && gatesyn --top bahia_mcf $(addprefix --lib ,$(EQ_LIBS)) --threads $(CHECK_THREADS) \
	  --same-polarity --stages ../in/stages -o ../in/net.v $(TOP_RTL) > ../synth.log 2>&1 \
	  || { tail -n 20 ../synth.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'bahia_mcf'" \
	  "verilog_design2_top: 'bahia_mcf'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "reset: {rst_n: 0, presetn: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: $(MUTANT_EQ_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(MUTANT_EQ_OUT)/job.yaml
	cd $$(realpath $(MUTANT_EQ_OUT)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck on $(MUTANT_EQ_PATCH): exit $$status, see $(MUTANT_EQ_OUT)/run.log"; exit 1; fi; }
