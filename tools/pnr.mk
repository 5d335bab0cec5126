# ======================================================================
# pnr.mk: place-and-route tool and its run options
# ======================================================================

PNR_THREADS ?= 8

# Tree limits in ps at SS on estimated wires. Typical edges come out about
# a fifth faster, which keeps the routed tree under the 60 ps limit on
# clock pins at TT. The skew bound stops the builder from spending skew on
# timing.
PNR_CTS_OPTIONS := -max_slew 50 -max_skew 30
export PNR_CTS_OPTIONS

# Crosstalk terms that every step's timing reads
export FLOW_TIMING_TERMS := tools/timing_terms.tcl

# Coupled extraction and coupling reports for the crosstalk analysis
export FLOW_XTALK_PROCS := tools/xtalk.tcl

# pnr_run SCRIPT LOG
pnr_run = laypnr -threads $(PNR_THREADS) -no_init -log $(2) -exit $(1) > /dev/null

# pnr_checked SCRIPT LOG RECORD
# The run stops at any constraint that matches nothing and at anything
# dropped or guessed, and ends non-zero when an end of a path is untimed or
# a register unclocked; the record says why. Setup, hold, limits, legal
# rows and whole rails are judged after the clock tree, not here.
PNR_CI_CHECKS := timed clocked
pnr_checked = printf 'check_run {$(PNR_CI_CHECKS)}\nsource $(1)\n' > $(3:.json=.tcl) && \
  laypnr -threads $(PNR_THREADS) -no_init -log $(2) --run-record $(3) --no-guess -exit $(3:.json=.tcl) > /dev/null
