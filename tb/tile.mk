# ======================================================================
# tile.mk: build and run the tile testbench
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

TILE_TB_DIR    := $(BUILD)/tb_tile
TILE_TB_BIN    := $(TILE_TB_DIR)/obj_dir/bpf_tile_tb
TILE_TB_PERIOD := $(CLK_PERIOD_NS)
TILE_TB_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpf_tile-$(LAYOUT_GRADE).json"))["files"]))')
TILE_TB_SOURCES := model/bpf_model.sv tb/bpf_tile_tb.sv

# One entry a run: plusargs joined by commas
TILE_TB_RUNS := test=random,seed=1 test=random,seed=2 test=random,seed=3 \
                test=workload,seed=1 test=byteswap,seed=1 test=guard,seed=1 \
                test=access,seed=1 test=alu32,seed=1 test=registers,seed=1 \
                test=classes,seed=1 test=config,seed=1 test=reset,seed=1

.PHONY: bench-tile bench-tile-build

bench-tile-build: $(TILE_TB_BIN)

$(TILE_TB_BIN): $(TILE_RTL) $(TILE_TB_SOURCES) designs/bpf_tile-$(LAYOUT_GRADE).json
	@mkdir -p $(TILE_TB_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	  --top-module bpf_tile_tb --Mdir $(TILE_TB_DIR)/obj_dir -o bpf_tile_tb \
	  -v $(TILE_TB_CELLS) $(TILE_RTL) $(TILE_TB_SOURCES) > $(TILE_TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 %Error $(TILE_TB_DIR)/build.log; exit 1; }

# A run passes when its last BENCH line says PASS.
bench-tile: $(TILE_TB_BIN)
	@mkdir -p $(TILE_TB_DIR)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(TILE_TB_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(TILE_TB_PERIOD)"; \
	  log=$(TILE_TB_DIR)/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(TILE_TB_BIN) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$result" = "BENCH PASS" ] || { result="BENCH FAIL"; failed=1; }; \
	  printf '%-24s %-11s %6.2f s  %s\n' $$run "$$result" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
