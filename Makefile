# ======================================================================
# Makefile: build, test and sign-off targets of the filter array
# ======================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

# Speed grades, each with its clock period in ps. The one layout closes at
# the fast grade, and each grade signs off on it (specification,
# section 7.1).
GRADES       := g1200 g1062
PERIOD_g1200 := 833
PERIOD_g1062 := 941
LAYOUT_GRADE := g1200

# Period that synthesis, the layout and the own timing scripts read
# through the constraints
CLK_PERIOD_PS ?= $(PERIOD_$(LAYOUT_GRADE))
CLK_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CLK_PERIOD_PS) / 1000 }')
export CLK_PERIOD_PS

.PHONY: all test clean
all: test

include $(sort $(wildcard tools/*.mk))
-include tb/tile.mk
-include tb/array.mk
-include tb/scan/verilator_case.mk
-include flow/flow.mk
-include flow/array/array.mk
-include scripts/scripts.mk
-include scripts/flat_timing.mk
-include scripts/xtalk.mk
-include scripts/xtalk_bound.mk
-include scripts/xtalk_factor.mk
-include scripts/xtalk_terms.mk
-include signoff/signoff.mk

clean:
	rm -rf $(BUILD)/*
