# ======================================================================
# xtalk_terms.mk: crosstalk terms against what coupling can cause
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: xtalk-terms xtalk-terms-tile xtalk-terms-array xtalk-terms-bad-input

TERMS_BUILD  := $(BUILD)/xtalk_terms

# Neighbour search in tracks and context in layers, far past what the
# extractor can use. From 10 tracks up the tile kept the same couplings to
# within 0.01%, and the extraction at 1000 took three times as long.
TERMS_TRACKS ?= 1000
TERMS_DEPTH  ?= 100

# Drivers' timing models at SS, for their output resistance
TERMS_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TERMS_LIBERTY  ?= $(foreach vt,R L SL,\
                    $(TERMS_KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                    $(TERMS_KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(TERMS_KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(TERMS_KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(TERMS_KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
                  $(XTALK_VIEWS)/bpf_tile_ss.lib

TERMS_ENV = $(XTALK_ENV) XTALK_MODE=func XTALK_CORNER=ss CLK_PERIOD_PS=$(PERIOD_$(LAYOUT_GRADE)) \
  XTALK_TILE_LEF=$(XTALK_VIEWS)/bpf_tile.lef XTALK_TILE_LIB=$(XTALK_VIEWS)/bpf_tile_ss.lib

# ----------------------------------------------------------------------
# One level: extraction, readings on the layout and on its stripped copy
# ----------------------------------------------------------------------

# terms_read LEVEL DATABASE SPEF NAME: both readings of one database
terms_read = export $(TERMS_ENV) TERMS_STEP=read XTALK_LEVEL=$(1) XTALK_DB=$(2) XTALK_SPEF=$(3) \
  XTALK_REPORT=$(TERMS_BUILD)/$(1)_$(4) TERMS_OUT=$(TERMS_BUILD)/$(1)_$(4); \
  $(call pnr_run,scripts/xtalk_terms.tcl,$(TERMS_BUILD)/$(1)_$(4).log) \
  || { grep -h -i "error" $(TERMS_BUILD)/$(1)_$(4).log; exit 1; }

# terms_strip LEVEL DATABASE NAME GUIDES: copy with the victims' routed
# wires alone, and with the other nets' guides gone too at GUIDES 1
terms_strip = export $(TERMS_ENV) TERMS_STEP=strip XTALK_LEVEL=$(1) XTALK_DB=$(2) TERMS_GUIDES=$(4) \
  TERMS_VICTIMS=$(TERMS_BUILD)/$(1)_layout.victims TERMS_DB_OUT=$(TERMS_BUILD)/$(1)_$(3).odb; \
  $(call pnr_run,scripts/xtalk_terms.tcl,$(TERMS_BUILD)/$(1)_$(3)_strip.log) \
  || { grep -h -i "error" $(TERMS_BUILD)/$(1)_$(3)_strip.log; exit 1; }; \
  grep -h -A1 "xtalk_terms.tcl: kept" $(TERMS_BUILD)/$(1)_$(3)_strip.log

# terms_level LEVEL DATABASE SPEF
# The layout-tool runs go one after another. The copies are read with the
# same SPEF as the layout, so that the readings differ in the neighbours
# alone.
define terms_level
xtalk-terms-$(1): PNR_THREADS = $(XTALK_THREADS)
xtalk-terms-$(1): $(if $(filter $(XTALK_BUILD)/%,$(3)),$(3))
	@mkdir -p $(TERMS_BUILD)
	@test -f $(2) || { echo "xtalk-terms: no routed $(1) $(2)"; exit 1; }
	@rm -f $(TERMS_BUILD)/$(1)_*
	@echo "xtalk-terms: $(1) extraction with every coupling"
	@export $(TERMS_ENV) TERMS_STEP=extract XTALK_LEVEL=$(1) XTALK_DB=$(2) \
	  TERMS_SPEF=$(TERMS_BUILD)/$(1)_every.spef TERMS_TRACKS=$(TERMS_TRACKS) TERMS_DEPTH=$(TERMS_DEPTH); \
	  $$(call pnr_run,scripts/xtalk_terms.tcl,$(TERMS_BUILD)/$(1)_extract.log) \
	  || { grep -h -i "error" $(TERMS_BUILD)/$(1)_extract.log; exit 1; }
	@echo "xtalk-terms: $(1) readings on the layout"
	@$$(call terms_read,$(1),$(2),$(3),layout)
	@echo "xtalk-terms: $(1) copy without the neighbours' wires"
	@$$(call terms_strip,$(1),$(2),alone,0)
	@$$(call terms_read,$(1),$(TERMS_BUILD)/$(1)_alone.odb,$(3),alone)
	@echo "xtalk-terms: $(1) copy without the neighbours' wires and guides"
	@$$(call terms_strip,$(1),$(2),bare,1)
	@$$(call terms_read,$(1),$(TERMS_BUILD)/$(1)_bare.odb,$(3),bare)
endef

$(eval $(call terms_level,tile,$(XTALK_TILE_DB),$(XTALK_TILE_SPEF)))
$(eval $(call terms_level,array,$(XTALK_ARRAY_DB),$(XTALK_ARRAY_SPEF)))

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

TERMS_TABLES = python3 scripts/xtalk_terms.py --liberty $(TERMS_LIBERTY)

# Both levels in turn, never side by side, then the tables
xtalk-terms:
	@$(MAKE) --no-print-directory xtalk-terms-tile
	@$(MAKE) --no-print-directory xtalk-terms-array
	@$(TERMS_TABLES) --dir $(TERMS_BUILD) --levels tile array --report $(TERMS_BUILD)/xtalk_terms.rpt
	@cat $(TERMS_BUILD)/xtalk_terms.rpt

# The tables must refuse a reading cut short and an extraction that holds
# no coupling.
xtalk-terms-bad-input:
	@test -f $(TERMS_BUILD)/tile_layout.tsv || { echo "xtalk-terms-bad-input: run make xtalk-terms first"; exit 1; }
	@rm -rf $(TERMS_BUILD)/bad && mkdir -p $(TERMS_BUILD)/bad/cut $(TERMS_BUILD)/bad/uncoupled
	@for file in $(TERMS_BUILD)/tile_*; do ln -s $$(realpath $$file) $(TERMS_BUILD)/bad/cut/; \
	  ln -s $$(realpath $$file) $(TERMS_BUILD)/bad/uncoupled/; done
	@rm $(TERMS_BUILD)/bad/cut/tile_layout.tsv $(TERMS_BUILD)/bad/uncoupled/tile_every.spef
	@head -c -40 $(TERMS_BUILD)/tile_layout.tsv > $(TERMS_BUILD)/bad/cut/tile_layout.tsv
	@awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' $(TERMS_BUILD)/tile_every.spef \
	  > $(TERMS_BUILD)/bad/uncoupled/tile_every.spef
	@failed=""; for case in cut uncoupled; do \
	  if $(TERMS_TABLES) --dir $(TERMS_BUILD)/bad/$$case --levels tile --report $(TERMS_BUILD)/bad/$$case.rpt \
	    > $(TERMS_BUILD)/bad/$$case.out 2>&1; then failed="$$failed $$case"; \
	  else echo "xtalk-terms-bad-input: $$case refused: $$(tail -1 $(TERMS_BUILD)/bad/$$case.out)"; fi; \
	done; test -z "$$failed" || { echo "xtalk-terms-bad-input: accepted:$$failed"; exit 1; }
