# ======================================================================
# xtalk.mk: crosstalk analysis of both levels and flat
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: xtalk xtalk-extract

XTALK_BUILD    := $(BUILD)/xtalk
XTALK_THREADS  ?= 4
XTALK_JOBS     ?= 3
XTALK_TILE     := $(BUILD)/bpf_tile
XTALK_ARRAY    := $(BUILD)/bpf_array
XTALK_VIEWS    := $(XTALK_TILE)/views
XTALK_TILE_DB  ?= $(XTALK_TILE)/6_final.odb
XTALK_ARRAY_DB ?= $(XTALK_ARRAY)/6_final.odb

# Either level's SPEF may be given in place of the extraction, to read
# another one (one without couplings fails every reading).
XTALK_TILE_SPEF  ?= $(XTALK_BUILD)/bpf_tile.spef
XTALK_ARRAY_SPEF ?= $(XTALK_BUILD)/bpf_array.spef

XTALK_ENV = FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Extraction with couplings
# ----------------------------------------------------------------------

# The layouts are read as they are and are no prerequisites, so that the
# analysis never starts a layout run.
$(XTALK_BUILD)/bpf_tile.spef: scripts/xtalk_extract.tcl $(FLOW_XTALK_PROCS) FORCE
	@mkdir -p $(@D)
	@test -f $(XTALK_TILE_DB) || { echo "xtalk: no routed tile $(XTALK_TILE_DB)"; exit 1; }
	@sha256sum $(XTALK_TILE_DB) $(filter-out FORCE,$^) > $@.inputs.new
	@if ! cmp -s $@.inputs.new $@.inputs || [ ! -f $@ ]; then \
	  echo "xtalk: tile extraction"; \
	  export $(XTALK_ENV) XTALK_DB=$(XTALK_TILE_DB) XTALK_SPEF=$@; \
	  $(call pnr_run,scripts/xtalk_extract.tcl,$(@D)/extract_tile.log) || { tail -20 $(@D)/extract_tile.log; exit 1; }; \
	  mv $@.inputs.new $@.inputs; \
	else rm $@.inputs.new; fi

$(XTALK_BUILD)/bpf_array.spef: scripts/xtalk_extract.tcl $(FLOW_XTALK_PROCS) FORCE
	@mkdir -p $(@D)
	@test -f $(XTALK_ARRAY_DB) || { echo "xtalk: no routed top $(XTALK_ARRAY_DB)"; exit 1; }
	@sha256sum $(XTALK_ARRAY_DB) $(XTALK_VIEWS)/bpf_tile.lef $(filter-out FORCE,$^) > $@.inputs.new
	@if ! cmp -s $@.inputs.new $@.inputs || [ ! -f $@ ]; then \
	  echo "xtalk: top extraction"; \
	  export $(XTALK_ENV) XTALK_DB=$(XTALK_ARRAY_DB) XTALK_TILE_LEF=$(XTALK_VIEWS)/bpf_tile.lef XTALK_SPEF=$@; \
	  $(call pnr_run,scripts/xtalk_extract.tcl,$(@D)/extract_array.log) || { tail -20 $(@D)/extract_array.log; exit 1; }; \
	  mv $@.inputs.new $@.inputs; \
	else rm $@.inputs.new; fi

xtalk-extract: $(XTALK_BUILD)/bpf_tile.spef $(XTALK_BUILD)/bpf_array.spef

# ----------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------

# xtalk_level LEVEL GRADE MODE CORNER: one level alone on its layout
define xtalk_level
.PHONY: xtalk-$(1)-$(2)-$(3)-$(4)
xtalk-$(1)-$(2)-$(3)-$(4): PNR_THREADS = $(XTALK_THREADS)
xtalk-$(1)-$(2)-$(3)-$(4): $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF) $(XTALK_ARRAY_SPEF)),xtalk-extract)
	@mkdir -p $(XTALK_BUILD)/$(2)
	@rm -f $(XTALK_BUILD)/$(2)/$(1)_$(3)_$(4).rpt $(XTALK_BUILD)/$(2)/$(1)_$(3)_$(4).tsv
	@export $(XTALK_ENV) XTALK_LEVEL=$(1) XTALK_MODE=$(3) XTALK_CORNER=$(4) CLK_PERIOD_PS=$(PERIOD_$(2)) \
	  XTALK_DB=$$(if $$(filter tile,$(1)),$(XTALK_TILE_DB),$(XTALK_ARRAY_DB)) \
	  XTALK_SPEF=$$(if $$(filter tile,$(1)),$(XTALK_TILE_SPEF),$(XTALK_ARRAY_SPEF)) \
	  XTALK_TILE_LEF=$(XTALK_VIEWS)/bpf_tile.lef \
	  XTALK_TILE_LIB=$(XTALK_VIEWS)/bpf_tile_$(4).lib \
	  XTALK_REPORT=$(XTALK_BUILD)/$(2)/$(1)_$(3)_$(4); \
	  $$(call pnr_run,scripts/xtalk_level.tcl,$(XTALK_BUILD)/$(2)/$(1)_$(3)_$(4).log) \
	  || { grep -h "Error" $(XTALK_BUILD)/$(2)/$(1)_$(3)_$(4).log; exit 1; }
endef

# xtalk_flat GRADE MODE CORNER TERMS: both levels flat, without (0) or
# with (1) the crosstalk terms
define xtalk_flat
.PHONY: xtalk-flat-$(1)-$(2)-$(3)-$(4)
xtalk-flat-$(1)-$(2)-$(3)-$(4): PNR_THREADS = $(XTALK_THREADS)
xtalk-flat-$(1)-$(2)-$(3)-$(4): $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF) $(XTALK_ARRAY_SPEF)),xtalk-extract)
	@mkdir -p $(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4)
	@rm -f $(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4)/flat_timing.rpt
	@export $(XTALK_ENV) FLAT_MODE=$(2) FLAT_CORNER=$(3) CLK_PERIOD_PS=$(PERIOD_$(1)) FLAT_TERMS=$(4) \
	  FLAT_TOP_NETLIST=$(XTALK_ARRAY)/6_final.v FLAT_TOP_SPEF=$(XTALK_ARRAY_SPEF) FLAT_TOP_SOURCE="routed, with couplings" \
	  FLAT_TILE_NETLIST=$(XTALK_VIEWS)/bpf_tile.v \
	  FLAT_TILE_SPEFS="$(foreach tile,0 1 2 3 4 5 6 7,$(XTALK_TILE_SPEF))" \
	  FLAT_REPORT_DIR=$(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4); \
	  $$(call pnr_run,scripts/flat_timing.tcl,$(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4)/flat_timing.log); status=$$$$?; \
	  if [ ! -f $(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4)/flat_timing.rpt ]; then \
	    grep -h "Error" $(XTALK_BUILD)/$(1)/flat_$(2)_$(3)_$(4)/flat_timing.log; exit 1; fi
endef

XTALK_LEVEL_RUNS :=
XTALK_FLAT_RUNS  :=
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,ss ff, \
  $(eval $(call xtalk_level,tile,$(grade),$(mode),$(corner))) \
  $(eval $(call xtalk_level,array,$(grade),$(mode),$(corner))) \
  $(eval $(call xtalk_flat,$(grade),$(mode),$(corner),0)) \
  $(eval $(call xtalk_flat,$(grade),$(mode),$(corner),1)) \
  $(eval XTALK_LEVEL_RUNS += xtalk-tile-$(grade)-$(mode)-$(corner) xtalk-array-$(grade)-$(mode)-$(corner)) \
  $(eval XTALK_FLAT_RUNS += xtalk-flat-$(grade)-$(mode)-$(corner)-0 xtalk-flat-$(grade)-$(mode)-$(corner)-1))))

# ----------------------------------------------------------------------
# Whole analysis
# ----------------------------------------------------------------------

# Every reading runs, and the summary fails on a class that misses with
# crosstalk, on a reading that gave no report, and on parasitics without
# couplings.
xtalk: $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF) $(XTALK_ARRAY_SPEF)),xtalk-extract)
	@rm -f $(XTALK_BUILD)/xtalk.rpt
	@$(MAKE) --no-print-directory -k -j $(XTALK_JOBS) $(XTALK_LEVEL_RUNS) $(XTALK_FLAT_RUNS) \
	  XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_ARRAY_SPEF=$(XTALK_ARRAY_SPEF) || true
	@python3 scripts/xtalk_summary.py --build $(XTALK_BUILD) --grades $(GRADES) \
	  --tile-spef $(XTALK_TILE_SPEF) --array-spef $(XTALK_ARRAY_SPEF) --report $(XTALK_BUILD)/xtalk.rpt

# ----------------------------------------------------------------------
# The crosstalk terms on wires without coupling
# ----------------------------------------------------------------------

.PHONY: xtalk-uncoupled

# xtalk_uncoupled LEVEL GRADE MODE CORNER: each last wire's delay without
# and with the terms, beside its net's coupling (a measurement of the
# model's error, with no verdict)
define xtalk_uncoupled
.PHONY: xtalk-uncoupled-$(1)-$(2)-$(3)-$(4)
xtalk-uncoupled-$(1)-$(2)-$(3)-$(4): PNR_THREADS = $(XTALK_THREADS)
xtalk-uncoupled-$(1)-$(2)-$(3)-$(4): $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF) $(XTALK_ARRAY_SPEF)),xtalk-extract)
	@mkdir -p $(XTALK_BUILD)/uncoupled
	@export $(XTALK_ENV) XTALK_LEVEL=$(1) XTALK_MODE=$(3) XTALK_CORNER=$(4) CLK_PERIOD_PS=$(PERIOD_$(2)) \
	  XTALK_DB=$$(if $$(filter tile,$(1)),$(XTALK_TILE_DB),$(XTALK_ARRAY_DB)) \
	  XTALK_SPEF=$$(if $$(filter tile,$(1)),$(XTALK_TILE_SPEF),$(XTALK_ARRAY_SPEF)) \
	  XTALK_TILE_LEF=$(XTALK_VIEWS)/bpf_tile.lef \
	  XTALK_TILE_LIB=$(XTALK_VIEWS)/bpf_tile_$(4).lib \
	  XTALK_REPORT=$(XTALK_BUILD)/uncoupled/$(1)_$(2)_$(3)_$(4); \
	  $$(call pnr_run,scripts/xtalk_uncoupled.tcl,$(XTALK_BUILD)/uncoupled/$(1)_$(2)_$(3)_$(4).log) \
	  || { grep -h "Error" $(XTALK_BUILD)/uncoupled/$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@cat $(XTALK_BUILD)/uncoupled/$(1)_$(2)_$(3)_$(4).rpt
endef

$(foreach level,tile array,$(foreach corner,ss ff,\
  $(eval $(call xtalk_uncoupled,$(level),$(LAYOUT_GRADE),func,$(corner)))))

# Both levels at the layout's grade, setup at SS and hold at FF
xtalk-uncoupled:
	@$(MAKE) --no-print-directory -j $(XTALK_JOBS) \
	  $(foreach level,tile array,$(foreach corner,ss ff,xtalk-uncoupled-$(level)-$(LAYOUT_GRADE)-func-$(corner)))

# ----------------------------------------------------------------------
# Glitch screen
# ----------------------------------------------------------------------

.PHONY: glitch glitch-tile glitch-array

# Threshold from the receivers' noise margins at SS, by circuit
# simulation of the kit's cells
GLITCH_THRESHOLD := $(XTALK_BUILD)/noise_margin/noise_margin.json
GLITCH_LIBERTY   := $(foreach vt,RVT LVT SLVT,'$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(vt)_SS_*')

$(GLITCH_THRESHOLD): scripts/noise_margin.py
	@mkdir -p $(@D)
	python3 scripts/noise_margin.py --build-dir $(@D) --json $@ --jobs $(XTALK_JOBS) > $(@D)/noise_margin.txt \
	  || { tail -20 $(@D)/noise_margin.txt; exit 1; }

glitch-tile: $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF)),$(XTALK_BUILD)/bpf_tile.spef) $(GLITCH_THRESHOLD)
	@python3 scripts/glitch_screen.py --spef $(XTALK_TILE_SPEF) --netlist $(XTALK_TILE)/6_final.v \
	  --threshold-file $(GLITCH_THRESHOLD) --synchronous-reset --liberty $(GLITCH_LIBERTY) \
	  --csv $(XTALK_BUILD)/glitch_tile.csv > $(XTALK_BUILD)/glitch_tile.rpt; status=$$?; \
	  cat $(XTALK_BUILD)/glitch_tile.rpt; exit $$status

glitch-array: $(if $(filter $(XTALK_BUILD)/%,$(XTALK_ARRAY_SPEF)),$(XTALK_BUILD)/bpf_array.spef) $(GLITCH_THRESHOLD)
	@python3 scripts/glitch_screen.py --spef $(XTALK_ARRAY_SPEF) --netlist $(XTALK_ARRAY)/6_final.v \
	  --threshold-file $(GLITCH_THRESHOLD) --liberty $(GLITCH_LIBERTY) $(XTALK_VIEWS)/bpf_tile_ss.lib \
	  --csv $(XTALK_BUILD)/glitch_array.csv > $(XTALK_BUILD)/glitch_array.rpt; status=$$?; \
	  cat $(XTALK_BUILD)/glitch_array.rpt; exit $$status

# Both levels run, and make fails after the second if either failed.
glitch:
	@failed=""; for level in tile array; do \
	  $(MAKE) --no-print-directory glitch-$$level || failed="$$failed $$level"; \
	done; test -z "$$failed" || { echo "glitch screen failed at:$$failed"; exit 1; }

# ----------------------------------------------------------------------
# Clock routing rules
# ----------------------------------------------------------------------

.PHONY: clock-rules

# Every clock net above the leaves must carry a spacing rule; the table
# gives the tracks that the rules take at each stage of the trees.
clock-rules:
	@failed=""; for level in bpf_tile bpf_array; do \
	  echo "$$level"; python3 scripts/clock_ndr.py --require $(BUILD)/$$level/6_final.def || failed="$$failed $$level"; \
	done; test -z "$$failed" || { echo "clock rules missing at:$$failed"; exit 1; }
