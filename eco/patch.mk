# ======================================================================
# patch.mk: release 1.1 ECO on a patched copy of the sources
# ======================================================================

ECO_PATCH  := eco/cfg_sync_capture.patch
ECO_DIR    := $(BUILD)/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_COPIED := $(shell find rtl model tb -type f | LC_ALL=C sort)

# Same order as the design description of the top
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c \
                   'import json; print(*json.load(open("designs/bpf_array.json"))["files"])'))
ECO_BENCH     := $(ECO_SRC)/model/bpf_model.sv $(ECO_SRC)/tb/bpf_array_tb.sv
ECO_XCHECK    := $(ECO_SRC)/tb/bpf_array_xcheck_tb.sv

.PHONY: eco-src synth-array-eco bench-array-eco bench-array-eco-on-base xcheck-eco

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The stamp holds the hashes of the patch and of every copied file, and is
# rewritten only when one of them changes, so the copy is redone only then.
$(ECO_DIR)/source.stamp: $(ECO_PATCH) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $(ECO_COPIED) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_SRC)/patch.log: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(ECO_RTL_FILES) $(ECO_BENCH) $(ECO_XCHECK): $(ECO_SRC)/patch.log ;

eco-src: $(ECO_SRC)/patch.log

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

$(eval $(call synth_level,bpf_array,$(BUILD)/bpf_array_eco,$(ECO_RTL_FILES),bpf_tile))

synth-array-eco: $(BUILD)/bpf_array_eco/1_synth.v

# ----------------------------------------------------------------------
# Array bench in the simulator
# ----------------------------------------------------------------------

# The simulator looks for an included file in its working folder before
# the include paths, and the bench names its parts from the project root
# (tb/array/...). Each run folder therefore holds links to the patched tb/
# and to tests/, and the simulator starts there, with absolute file lists.
TB_ARRAY_ECO      := $(abspath $(BUILD)/tb_array_eco)
TB_ARRAY_ECO_BASE := $(abspath $(BUILD)/tb_array_eco_base)

# eco_folder DIR RTL: run folder DIR and its file list of RTL and the
# patched bench
define eco_folder
	@mkdir -p $(1)
	@ln -sfn $(abspath $(ECO_SRC)/tb) $(1)/tb
	@ln -sfn $(CURDIR)/tests $(1)/tests
	@printf '%s\n' $(abspath $(2)) $(ARRAY_CELLS) $(abspath $(ECO_BENCH)) > $(1)/bench.f
endef

# eco_runs DIR: every run of the array bench in DIR, one line of verdict
# and time each, logs in DIR/runs
define eco_runs
	@mkdir -p $(1)/runs
	@failed=0; \
	for run in $(ARRAY_RUNS); do \
	  start=$$(date +%s%N); \
	  ( cd $(1) && $(SIM) $(SIM_LIST) $(1)/bench.f $(SIM_TOP) bpf_array_tb $(SIM_THREADS) \
	      $(call SIM_CACHE,$(1)/cache) +$${run//,/ +} $(ARRAY_PERIOD) ) > $(1)/runs/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  verdict=$$(grep -h "^BENCH" $(1)/runs/$$run.log | tail -1); \
	  printf '%-40s %-11s %5.1f s\n' "$$run" "$${verdict:-BENCH ERROR}" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

bench-array-eco: $(ECO_RTL_FILES) $(ECO_BENCH)
	$(call eco_folder,$(TB_ARRAY_ECO),$(ECO_RTL_FILES))
	$(call eco_runs,$(TB_ARRAY_ECO))

# The patched bench on the unpatched RTL, kept for the record: the reset
# sweep is expected to fail here.
bench-array-eco-on-base: $(ARRAY_RTL) $(ECO_BENCH)
	$(call eco_folder,$(TB_ARRAY_ECO_BASE),$(ARRAY_RTL))
	$(call eco_runs,$(TB_ARRAY_ECO_BASE))

# ----------------------------------------------------------------------
# Four-state reset check of the patched top
# ----------------------------------------------------------------------

xcheck-eco: $(ECO_RTL_FILES) $(ECO_XCHECK)
	@mkdir -p $(TB_ARRAY_ECO)
	@printf '%s\n' $(ECO_RTL_FILES) $(ARRAY_CELLS) $(ECO_XCHECK) > $(TB_ARRAY_ECO)/xcheck.f
	$(SIM) $(SIM_LIST) $(TB_ARRAY_ECO)/xcheck.f $(SIM_TOP) bpf_array_xcheck_tb $(SIM_THREADS) > $(TB_ARRAY_ECO)/xcheck.log 2>&1 \
	  || { tail -20 $(TB_ARRAY_ECO)/xcheck.log; exit 1; }
	@grep -h "^BENCH" $(TB_ARRAY_ECO)/xcheck.log | tail -1 | grep -q "BENCH PASS" \
	  || { tail -20 $(TB_ARRAY_ECO)/xcheck.log; exit 1; }
	@echo "xcheck-eco: BENCH PASS"
