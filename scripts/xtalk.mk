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

# Every reading runs. The timer's terms are an error of its model
# (specification, section 7.7), so their misses are given as figures, and
# the summary fails on the bound at each coupling's factor, on a reading
# that gave no report, and on parasitics without couplings.
xtalk: $(if $(filter $(XTALK_BUILD)/%,$(XTALK_TILE_SPEF) $(XTALK_ARRAY_SPEF)),xtalk-extract)
	@rm -f $(XTALK_BUILD)/xtalk.rpt
	@$(MAKE) --no-print-directory -k -j $(XTALK_JOBS) $(XTALK_LEVEL_RUNS) $(XTALK_FLAT_RUNS) \
	  XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_ARRAY_SPEF=$(XTALK_ARRAY_SPEF) || true
	@$(MAKE) --no-print-directory -k -j $(XTALK_JOBS) xtalk-bound-record || true
	@python3 scripts/xtalk_summary.py --build $(XTALK_BUILD) --grades $(GRADES) \
	  --tile-spef $(XTALK_TILE_SPEF) --array-spef $(XTALK_ARRAY_SPEF) --bound $(BOUND_BUILD) \
	  --report $(XTALK_BUILD)/xtalk.rpt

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

# Judgement of the nets over the screen: margins as above, aggressor
# edges from the timer at FF
GLITCH_MARGINS   ?= $(GLITCH_THRESHOLD)
GLITCH_JOBS      ?= 2
GLITCH_EDGES     := $(foreach vt,RVT LVT SLVT,'$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(vt)_FF_*')
GLITCH_NETLIST_tile  = $(XTALK_TILE)/6_final.v
GLITCH_NETLIST_array = $(XTALK_ARRAY)/6_final.v
GLITCH_SPEF_tile     = $(XTALK_TILE_SPEF)
GLITCH_SPEF_array    = $(XTALK_ARRAY_SPEF)

# glitch_slews LEVEL: fastest rise and fall of every net, open timer. The
# netlist is hashed rather than made a prerequisite, so that the judgement
# never starts a layout run.
GLITCH_TILE_LIB_tile  =
GLITCH_TILE_LIB_array = $(XTALK_VIEWS)/bpf_tile_ff.lib

define glitch_slews
$(XTALK_BUILD)/glitch_slews_$(1).tsv: scripts/glitch_slews.tcl constraints/bpf_$(1).sdc $$(GLITCH_SPEF_$(1)) FORCE
	@mkdir -p $$(@D)
	@for file in $$(GLITCH_NETLIST_$(1)) $$(GLITCH_TILE_LIB_$(1)); do \
	  test -f $$$$file || { echo "glitch: no $$$$file"; exit 1; }; done
	@sha256sum $$(GLITCH_NETLIST_$(1)) $$(GLITCH_TILE_LIB_$(1)) $$(filter-out FORCE,$$^) > $$@.inputs.new
	@if ! cmp -s $$@.inputs.new $$@.inputs || [ ! -f $$@ ]; then \
	  echo "glitch: edges of $(1) at FF"; rm -f $$@; \
	  export $(XTALK_ENV) CLK_PERIOD_PS=$(PERIOD_$(LAYOUT_GRADE)) GLITCH_LEVEL=$(1) GLITCH_CORNER=ff \
	    GLITCH_NETLIST=$$(GLITCH_NETLIST_$(1)) GLITCH_SPEF=$$(GLITCH_SPEF_$(1)) \
	    GLITCH_TILE_LIB=$$(GLITCH_TILE_LIB_array) GLITCH_SLEWS=$$@.new; \
	  sta -threads 1 -no_init -no_splash -exit scripts/glitch_slews.tcl > $$(@D)/glitch_slews_$(1).log 2>&1 \
	    || { grep -v Warning $$(@D)/glitch_slews_$(1).log | tail -20; rm -f $$@.new $$@.inputs.new; exit 1; }; \
	  mv $$@.new $$@; mv $$@.inputs.new $$@.inputs; \
	else rm $$@.inputs.new; fi
endef

$(foreach level,tile array,$(eval $(call glitch_slews,$(level))))

# The screen's own failures (a class without nets, an unparsed file) fail
# the judgement, and its nets over the threshold are simulated.
GLITCH_SCREEN_tile  = --synchronous-reset --liberty $(GLITCH_LIBERTY)
GLITCH_SCREEN_array = --liberty $(GLITCH_LIBERTY) $(XTALK_VIEWS)/bpf_tile_ss.lib

define glitch_level
glitch-$(1): $(if $(filter $(XTALK_BUILD)/%,$(XTALK_$(2)_SPEF)),$(XTALK_BUILD)/bpf_$(1).spef) $(GLITCH_THRESHOLD) \
    $(XTALK_BUILD)/glitch_slews_$(1).tsv
	@rm -f $(XTALK_BUILD)/glitch_$(1).csv $(XTALK_BUILD)/glitch_judge_$(1).csv
	@python3 scripts/glitch_screen.py --spef $$(GLITCH_SPEF_$(1)) --netlist $$(GLITCH_NETLIST_$(1)) \
	  --threshold-file $(GLITCH_THRESHOLD) $$(GLITCH_SCREEN_$(1)) \
	  --csv $(XTALK_BUILD)/glitch_$(1).csv > $(XTALK_BUILD)/glitch_$(1).rpt; status=$$$$?; \
	  cat $(XTALK_BUILD)/glitch_$(1).rpt; echo; \
	  python3 scripts/glitch_judge.py --screen-csv $(XTALK_BUILD)/glitch_$(1).csv \
	    --screen-report $(XTALK_BUILD)/glitch_$(1).rpt --screen-status $$$$status \
	    --spef $$(GLITCH_SPEF_$(1)) --netlist $$(GLITCH_NETLIST_$(1)) --margins $(GLITCH_MARGINS) \
	    --slews $(XTALK_BUILD)/glitch_slews_$(1).tsv --slew-liberty $(GLITCH_EDGES) \
	    --liberty $(GLITCH_LIBERTY) $(if $(filter array,$(1)),$(XTALK_VIEWS)/bpf_tile_ss.lib) \
	    --build-dir $(XTALK_BUILD)/glitch_judge_$(1) --jobs $(GLITCH_JOBS) --mend \
	    --csv $(XTALK_BUILD)/glitch_judge_$(1).csv > $(XTALK_BUILD)/glitch_judge_$(1).rpt 2>&1; judged=$$$$?; \
	  cat $(XTALK_BUILD)/glitch_judge_$(1).rpt; exit $$$$judged
endef

$(eval $(call glitch_level,tile,TILE))
$(eval $(call glitch_level,array,ARRAY))

# Both levels run, and make fails after the second if either failed.
glitch:
	@failed=""; for level in tile array; do \
	  $(MAKE) --no-print-directory glitch-$$level || failed="$$failed $$level"; \
	done; test -z "$$failed" || { echo "glitch judgement failed at:$$failed"; exit 1; }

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
