# ======================================================================
# scripts.mk: scan shift simulation and target checks
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: scan-tile targets-tile targets

# ----------------------------------------------------------------------
# Scan shift through every chain of the tile
# ----------------------------------------------------------------------

TILE_LAYOUT := $(BUILD)/bpf_tile
NETLIST     ?= $(firstword $(wildcard $(TILE_LAYOUT)/6_final.v) $(TILE_LAYOUT)/3_place.v)
CHAINS      ?= $(TILE_LAYOUT)/scan_chains.txt
SCAN_WORK   := $(BUILD)/scripts/scan_tile

scan-tile: $(NETLIST) $(CHAINS) tb/scan/scan_shift_tb.sv scripts/scan_shift.py
	@python3 scripts/scan_shift.py prepare --netlist $(NETLIST) --chains $(CHAINS) \
	  --bench tb/scan/scan_shift_tb.sv --work $(SCAN_WORK)
	@$(SIM) $(SIM_THREADS) $(SIM_GATES) $(SIM_LIST) $(SCAN_WORK)/files.f $(SIM_TOP) scan_shift_tb \
	  > $(SCAN_WORK)/sim.log 2>&1; \
	python3 scripts/scan_shift.py check --chains $(CHAINS) --status $$? $(SCAN_WORK)/sim.log

# ----------------------------------------------------------------------
# Targets outside sign-off
# ----------------------------------------------------------------------

# The latest layout of each level is judged. In CI mode the top's targets
# are skipped while the top has no layout, and in sign-off mode they fail.
TARGETS_TILE_DEF  ?= $(firstword $(wildcard $(TILE_LAYOUT)/6_final.def) $(TILE_LAYOUT)/3_place.def)
TARGETS_TOP_DEF   ?= $(firstword $(wildcard $(BUILD)/bpf_array/6_final.def $(BUILD)/bpf_array/3_place.def))
TARGETS_TOP_CLOCK ?= $(wildcard $(BUILD)/bpf_array/reports/clock_figures.txt)
TARGETS_IR        ?= $(wildcard $(BUILD)/signoff/bpf_tile/report.json $(BUILD)/signoff/bpf_array/report.json)
TARGETS_SLEW      ?= $(wildcard $(BUILD)/bpf_array/reports/clock_slew.txt)

TARGETS_ARGS = --tile-placed-def $(TILE_LAYOUT)/3_place.def --tile-def $(TARGETS_TILE_DEF) \
               --tile-chains $(CHAINS) \
               --sdc constraints/bpf_tile.sdc constraints/bpf_array.sdc \
               $(if $(TARGETS_TOP_DEF),--top-def $(TARGETS_TOP_DEF) --top-chains $(BUILD)/bpf_array/scan_chains.txt) \
               $(if $(TARGETS_TOP_CLOCK),--clock-figures $(TARGETS_TOP_CLOCK)) \
               $(if $(word 2,$(TARGETS_IR)),--ir-reports $(TARGETS_IR)) \
               $(if $(TARGETS_SLEW),--clock-slew $(TARGETS_SLEW))

targets-tile:
	python3 scripts/check_targets.py --ci $(TARGETS_ARGS)

targets:
	python3 scripts/check_targets.py $(TARGETS_ARGS)
