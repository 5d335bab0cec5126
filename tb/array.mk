# ======================================================================
# array.mk: testbench runs of the filter array
# ======================================================================

TB_ARRAY       := $(BUILD)/tb_array
ARRAY_RTL      := rtl/bpf_pkg.sv $(filter-out rtl/bpf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ARRAY_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ARRAY_BENCH    := model/bpf_model.sv tb/bpf_array_tb.sv
ARRAY_INCLUDES := $(wildcard tb/array/*.svh)
ARRAY_PERIOD   := +period_ns=$(CLK_PERIOD_NS)

# Runs of the bench, plusargs joined by commas as sign-off names them
ARRAY_RUNS := test=workload \
              test=random,seed=1 \
              test=random,seed=2,pclk_ps=10370 \
              test=program \
              test=compare \
              test=registers \
              test=counters \
              test=reset_open \
              test=reset_traffic \
              test=reset_min,seed=3 \
              test=reset_sweep \
              test=reset_sweep,seed=4,pclk_ps=9730

.PHONY: bench-array bench-array-random bench-array-verilator xcheck

# ----------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------

$(TB_ARRAY)/bench.f: $(ARRAY_RTL) $(ARRAY_BENCH) | $(TB_ARRAY)
	printf '%s\n' $(ARRAY_RTL) $(ARRAY_CELLS) $(ARRAY_BENCH) > $@

$(TB_ARRAY)/xcheck.f: $(ARRAY_RTL) tb/bpf_array_xcheck_tb.sv | $(TB_ARRAY)
	printf '%s\n' $(ARRAY_RTL) $(ARRAY_CELLS) tb/bpf_array_xcheck_tb.sv > $@

$(TB_ARRAY):
	mkdir -p $@

# ----------------------------------------------------------------------
# Bench in the simulator, from reset and from a random start
# ----------------------------------------------------------------------

# run_array DIR EXTRA: each run's log in DIR, one line of verdict and time
define run_array
	@mkdir -p $(1)
	@failed=0; \
	for run in $(ARRAY_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM) $(SIM_LIST) $(TB_ARRAY)/bench.f $(SIM_TOP) bpf_array_tb $(SIM_THREADS) \
	    $(call SIM_CACHE,$(TB_ARRAY)/cache) $(2) +$${run//,/ +} $(ARRAY_PERIOD) > $(1)/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  verdict=$$(grep -h "^BENCH" $(1)/$$run.log | tail -1); \
	  printf '%-40s %-11s %5.1f s\n' "$$run" "$${verdict:-BENCH ERROR}" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

bench-array: $(TB_ARRAY)/bench.f
	$(call run_array,$(TB_ARRAY)/runs,)

bench-array-random: $(TB_ARRAY)/bench.f
	$(call run_array,$(TB_ARRAY)/random_runs,$(call SIM_RANDOM_START,$(or $(SEED),1),bpf_array))

# ----------------------------------------------------------------------
# Bench in Verilator, built as sign-off builds it
# ----------------------------------------------------------------------

$(TB_ARRAY)/verilator/Vbpf_array_tb: $(ARRAY_RTL) $(ARRAY_BENCH) $(ARRAY_INCLUDES) | $(TB_ARRAY)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module bpf_array_tb \
	  -Mdir $(TB_ARRAY)/verilator $(ARRAY_RTL) $(ARRAY_CELLS) $(ARRAY_BENCH) > $(TB_ARRAY)/verilator.log 2>&1 \
	  || { grep -A3 "%Error" $(TB_ARRAY)/verilator.log | head -40; exit 1; }

bench-array-verilator: $(TB_ARRAY)/verilator/Vbpf_array_tb
	@mkdir -p $(TB_ARRAY)/verilator_runs
	@failed=0; total=0; \
	for run in $(ARRAY_RUNS); do \
	  start=$$(date +%s%N); \
	  $< +$${run//,/ +} $(ARRAY_PERIOD) $(VERILATOR_START) > $(TB_ARRAY)/verilator_runs/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  verdict=$$(grep -h "^BENCH" $(TB_ARRAY)/verilator_runs/$$run.log | tail -1); \
	  printf '%-40s %-11s %5.1f s\n' "$$run" "$${verdict:-BENCH ERROR}" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	printf '%-40s %-11s %5.1f s\n' "all runs" "" "$$total"; \
	exit $$failed

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

xcheck: $(TB_ARRAY)/xcheck.f
	$(SIM) $(SIM_LIST) $< $(SIM_TOP) bpf_array_xcheck_tb $(SIM_THREADS) > $(TB_ARRAY)/xcheck.log 2>&1 \
	  || { tail -20 $(TB_ARRAY)/xcheck.log; exit 1; }
	@grep -h "^BENCH" $(TB_ARRAY)/xcheck.log | tail -1 | grep -q "BENCH PASS" \
	  || { tail -20 $(TB_ARRAY)/xcheck.log; exit 1; }
	@echo "xcheck: BENCH PASS"
