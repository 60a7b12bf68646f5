# Testbench build and runs in Verilator, called from the project root.

SIM_BUILD ?= build/bench
SIM_RTL_DIR ?= rtl
SIM_PERIOD_NS ?= 0.889
SIM_JOBS ?= 2
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_RTL := $(foreach part,lib macros lane top,$(wildcard $(SIM_RTL_DIR)/$(part)/*.sv))
SIM_BENCH := tb/files.f $(wildcard tb/*.sv) $(wildcard tb/*.svh) $(wildcard model/*.sv)
SIM_BIN := $(SIM_BUILD)/obj/Vbahia_mcf_tb

# revision A runs, and the runs that need the B1 RTL
SIM_RUNS := workload order_step_swap gaps two_board taps clk_reset apb_reset saturate status
SIM_RUNS_B1 := gaps_b1 saturate_b1

SIM_ARGS_workload := +test=workload +seed=1
SIM_ARGS_order_step_swap := +test=order_step_swap +seed=2
SIM_ARGS_gaps := +test=gaps +seed=3
SIM_ARGS_gaps_b1 := +test=gaps +seed=3 +rev=b1
SIM_ARGS_two_board := +test=two_board +seed=4
SIM_ARGS_taps := +test=taps +seed=5
SIM_ARGS_clk_reset := +test=clk_reset +seed=6
SIM_ARGS_apb_reset := +test=apb_reset +seed=7
SIM_ARGS_saturate := +test=saturate +seed=8
SIM_ARGS_saturate_b1 := +test=saturate +seed=8 +rev=b1
SIM_ARGS_status := +test=status +seed=9

.PHONY: sim sim-b1 sim-build $(addprefix sim-,$(SIM_RUNS) $(SIM_RUNS_B1))

sim: $(addprefix sim-,$(SIM_RUNS))

sim-b1: $(addprefix sim-,$(SIM_RUNS_B1))

sim-build: $(SIM_BIN)

# The kit's clock-gate model is read where the PDK lies, never copied.
$(SIM_BIN): $(SIM_BENCH) $(SIM_RTL)
	@test -f "$(SIM_CELLS)" || { echo "cell model $(SIM_CELLS) not found, set FLOW_HOME"; exit 1; }
	@mkdir -p $(SIM_BUILD)/obj
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module bahia_mcf_tb --Mdir $(SIM_BUILD)/obj -o Vbahia_mcf_tb \
	  -f tb/files.f $(SIM_RTL) $(SIM_CELLS)

# A run passes only when its last line is BENCH PASS and no line reports a
# failure. Verilator's own closing lines start with a dash and are skipped.
$(addprefix sim-,$(SIM_RUNS) $(SIM_RUNS_B1)): sim-%: $(SIM_BIN)
	@mkdir -p $(SIM_BUILD)/logs
	@start=$$(date +%s.%N); \
	$(SIM_BIN) +verilator+quiet $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_BUILD)/logs/$*.log; then \
	  echo "$*: pass in $$seconds s"; \
	else \
	  echo "$*: FAIL in $$seconds s, see $(SIM_BUILD)/logs/$*.log"; grep -m 5 "BENCH FAIL" $(SIM_BUILD)/logs/$*.log; exit 1; \
	fi

# Planted faults, each with the run that must fail on it. The fault is
# patched into a copy of the RTL and built into its own folder. A failed build,
# or a run that ends without a BENCH FAIL line, fails the target.
SIM_FAULTS := reset_lag ack_wait swap_before_lock contribution_limit tag_flag_reset missing_flag_reset
SIM_FAULT_RUN_reset_lag := clk_reset
SIM_FAULT_RUN_ack_wait := apb_reset
SIM_FAULT_RUN_swap_before_lock := taps
SIM_FAULT_RUN_contribution_limit := saturate
SIM_FAULT_RUN_tag_flag_reset := status
SIM_FAULT_RUN_missing_flag_reset := status

.PHONY: sim-faults $(addprefix sim-fault-,$(SIM_FAULTS))

sim-faults: $(addprefix sim-fault-,$(SIM_FAULTS))

$(addprefix sim-fault-,$(SIM_FAULTS)): sim-fault-%:
	rm -rf $(SIM_BUILD)/faults/$*/rtl
	mkdir -p $(SIM_BUILD)/faults/$*
	cp -r $(SIM_RTL_DIR) $(SIM_BUILD)/faults/$*/rtl
	patch -s -p1 -d $(SIM_BUILD)/faults/$* < tb/faults/$*.patch
	$(MAKE) --no-print-directory sim-build SIM_RTL_DIR=$(SIM_BUILD)/faults/$*/rtl SIM_BUILD=$(SIM_BUILD)/faults/$*/bench
	@log=$(SIM_BUILD)/faults/$*/bench/logs/$(SIM_FAULT_RUN_$*).log; \
	if $(MAKE) --no-print-directory sim-$(SIM_FAULT_RUN_$*) SIM_RTL_DIR=$(SIM_BUILD)/faults/$*/rtl SIM_BUILD=$(SIM_BUILD)/faults/$*/bench; then \
	  echo "$*: run $(SIM_FAULT_RUN_$*) passed on the planted fault"; exit 1; \
	elif ! grep -q "^BENCH FAIL" $$log; then \
	  echo "$*: run $(SIM_FAULT_RUN_$*) stopped without a BENCH FAIL line, see $$log"; exit 1; \
	else \
	  echo "$*: run $(SIM_FAULT_RUN_$*) fails on the planted fault, as it must"; \
	fi
