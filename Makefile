# ======================================================================
# Makefile: build, test and sign-off targets of the filter array
# ======================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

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
-include signoff/signoff.mk
-include signoff/identity.mk

clean:
	rm -rf $(BUILD)/*
