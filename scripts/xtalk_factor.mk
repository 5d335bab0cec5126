# ======================================================================
# xtalk_factor.mk: coupling factor table by circuit simulation
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: xtalk-factor xtalk-factor-census xtalk-factor-self-test xtalk-factor-bad-input

FACTOR_BUILD   ?= $(BUILD)/xtalk_factor
FACTOR_LAYOUT  ?= $(BUILD)
FACTOR_SIGNOFF ?= $(BUILD)/signoff
FACTOR_JOBS    ?= 3

# ----------------------------------------------------------------------
# Wire classes of the layout
# ----------------------------------------------------------------------

FACTOR_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FACTOR_LAYOUT)/bpf_tile/views/bpf_tile.lef

$(FACTOR_BUILD)/census.txt: scripts/xtalk_factor_census.py
	@mkdir -p $(@D)
	python3 scripts/xtalk_factor_census.py \
	  --top-verilog $(FACTOR_LAYOUT)/bpf_array/6_final.v --top-def $(FACTOR_LAYOUT)/bpf_array/6_final.def \
	  --top-spef $(FACTOR_SIGNOFF)/bpf_array-$(LAYOUT_GRADE)/parasitics/SS.spef \
	  --tile-verilog $(FACTOR_LAYOUT)/bpf_tile/6_final.v --tile-def $(FACTOR_LAYOUT)/bpf_tile/6_final.def \
	  --tile-spef $(FACTOR_SIGNOFF)/bpf_tile-$(LAYOUT_GRADE)/parasitics/SS.spef \
	  --lef $(FACTOR_LEF) --layer-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

xtalk-factor-census: $(FACTOR_BUILD)/census.txt
	@cat $<

# ----------------------------------------------------------------------
# Self-test and table
# ----------------------------------------------------------------------

# Two equal wires with equal drivers and an equal, aligned opposite edge
# must give a factor of 2.
$(FACTOR_BUILD)/self_test.txt: scripts/xtalk_factor.py
	@mkdir -p $(@D)
	python3 scripts/xtalk_factor.py self-test --build-dir $(FACTOR_BUILD) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

xtalk-factor-self-test: $(FACTOR_BUILD)/self_test.txt
	@cat $<

# The table is written under the build folder. scripts/xtalk_factor.tsv
# is the committed copy, which is compared and not overwritten.
$(FACTOR_BUILD)/xtalk_factor.tsv: $(FACTOR_BUILD)/self_test.txt scripts/xtalk_factor.py
	python3 scripts/xtalk_factor.py table --build-dir $(FACTOR_BUILD) --out $@.part --jobs $(FACTOR_JOBS) \
	  > $(FACTOR_BUILD)/table.log 2>&1 || { tail -20 $(FACTOR_BUILD)/table.log; mv -f $@.part $@.failed; exit 1; }
	@mv $@.part $@

# Strengths that failed are left out of the table, so they are counted here.
xtalk-factor: $(FACTOR_BUILD)/xtalk_factor.tsv
	@cat $(FACTOR_BUILD)/self_test.txt
	@cat $<
	@grep 'failed' $(FACTOR_BUILD)/table.log || true
	@echo "xtalk-factor: $$(grep -c 'failed:' $(FACTOR_BUILD)/cases.tsv) strength points failed and are left out," \
	  "$$(grep -c 'extrapolated' $(FACTOR_BUILD)/cases.tsv) extrapolated in k, of $$(grep -vc '^#' $(FACTOR_BUILD)/cases.tsv)"
	@if cmp -s $< scripts/xtalk_factor.tsv; then echo "xtalk-factor: same as scripts/xtalk_factor.tsv"; \
	else echo "xtalk-factor: differs from scripts/xtalk_factor.tsv"; fi

# An aggressor that switches the same way must fail the self-test.
xtalk-factor-bad-input:
	@mkdir -p $(FACTOR_BUILD)/bad_input
	@if python3 scripts/xtalk_factor.py self-test --bad-input same-way --build-dir $(FACTOR_BUILD)/bad_input; then \
	  echo "xtalk-factor-bad-input: the self-test passed an aggressor switching the same way"; exit 1; \
	else echo "xtalk-factor-bad-input: the self-test failed on an aggressor switching the same way, as it must"; fi
