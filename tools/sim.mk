# ======================================================================
# sim.mk: simulator command and options
# ======================================================================

# Four-state event simulation of a file list and a top module
SIM        := poppy sim
SIM_LIST   := -f
SIM_TOP    := --top
SIM_THREADS = --threads 1 --build-threads $(THREADS)
SIM_CACHE   = --cache $(1)

# Registers of module $(2) start from random two-state values, seed $(1)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Netlists with the kit's cell models: no timing paths or checks, and a
# time unit for the netlist, which sets none
SIM_GATES   := -nospecify --timescale 1ns/1ps
