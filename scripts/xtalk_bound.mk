# ======================================================================
# xtalk_bound.mk: crosstalk bound on sign-off's own extraction
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: xtalk-bound xtalk-bound-array xtalk-bound-tile xtalk-bound-flat xtalk-over-tile xtalk-share xtalk-bound-bad-input

BOUND_BUILD   ?= $(BUILD)/xtalk_bound
BOUND_SIGNOFF ?= $(BUILD)/signoff
BOUND_VIEWS   ?= $(BUILD)/bpf_tile/views
BOUND_THREADS ?= 2

# ----------------------------------------------------------------------
# Sign-off's layout and extraction
# ----------------------------------------------------------------------

# Both grades sign off on one layout and one extraction, whose SS, TT and
# FF files are the same, so the layout grade's run serves both.
BOUND_ARRAY_ODB  ?= $(BOUND_SIGNOFF)/bpf_array-$(LAYOUT_GRADE)/layout/final.odb
BOUND_ARRAY_SPEF ?= $(BOUND_SIGNOFF)/bpf_array-$(LAYOUT_GRADE)/parasitics/SS.spef
BOUND_TILE_ODB   ?= $(BOUND_SIGNOFF)/bpf_tile-$(LAYOUT_GRADE)/layout/final.odb
BOUND_TILE_SPEF  ?= $(BOUND_SIGNOFF)/bpf_tile-$(LAYOUT_GRADE)/parasitics/SS.spef
BOUND_TILE_LIB_ss ?= $(BOUND_VIEWS)/bpf_tile_ss.lib
BOUND_TILE_LIB_ff ?= $(BOUND_VIEWS)/bpf_tile_ff.lib

# Sign-off's own copies of the kit's SEQ files, kept under the kit's path
BOUND_ARRAY_LIBS ?= $(BOUND_SIGNOFF)/bpf_array-$(LAYOUT_GRADE)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
BOUND_TILE_LIBS  ?= $(BOUND_SIGNOFF)/bpf_tile-$(LAYOUT_GRADE)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM

BOUND_ODB_array  = $(BOUND_ARRAY_ODB)
BOUND_ODB_tile   = $(BOUND_TILE_ODB)
BOUND_SPEF_array = $(BOUND_ARRAY_SPEF)
BOUND_SPEF_tile  = $(BOUND_TILE_SPEF)
BOUND_LIBS_array = $(BOUND_ARRAY_LIBS)
BOUND_LIBS_tile  = $(BOUND_TILE_LIBS)

# ----------------------------------------------------------------------
# Extraction with coupling doubled or removed
# ----------------------------------------------------------------------

# x1 is sign-off's file as it stands. The copies are needed because
# read_spef -coupling_reduction_factor 2 was seen to time exactly as 1.
xtalk_spef = $(if $(filter x1,$(2)),$(BOUND_SPEF_$(1)),$(BOUND_BUILD)/bpf_$(1)_$(2).spef)

define xtalk_copy
$(BOUND_BUILD)/bpf_$(1)_x2.spef: $(BOUND_SPEF_$(1)) scripts/spef_coupling.py
	@mkdir -p $$(@D)
	python3 scripts/spef_coupling.py --double $$< $$@

$(BOUND_BUILD)/bpf_$(1)_x0.spef: $(BOUND_SPEF_$(1)) scripts/spef_coupling.py
	@mkdir -p $$(@D)
	python3 scripts/spef_coupling.py --remove $$< $$@
endef

$(foreach level,array tile,$(eval $(call xtalk_copy,$(level))))

# ----------------------------------------------------------------------
# Top wires over the tiles
# ----------------------------------------------------------------------

# Sign-off's extraction leaves the tiles out (the top's wires over them
# extract the same with the tile's obstructions taken away), so their
# coupling to the tile's metal is bounded here from the geometry and the
# rules, and x2t adds it to the doubled copy.
BOUND_TOP_DEF     ?= $(BOUND_SIGNOFF)/bpf_array-$(LAYOUT_GRADE)/layout/final.def
BOUND_TILE_DEF    ?= $(BOUND_SIGNOFF)/bpf_tile-$(LAYOUT_GRADE)/layout/final.def
BOUND_TILE_LEF    ?= $(BOUND_VIEWS)/bpf_tile.lef
BOUND_PLATFORM    := $(FLOW_HOME)/platforms/asap7
BOUND_KIT_LIBS    := $(BOUND_PLATFORM)/lib/NLDM
BOUND_DRIVER_LIBS ?= $(foreach vt,R L SL,\
                       $(BOUND_KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                       $(BOUND_KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                       $(BOUND_KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                       $(BOUND_KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                       $(BOUND_KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) $(BOUND_TILE_LIB_ss)

$(BOUND_BUILD)/over_tile.txt $(BOUND_BUILD)/bpf_array_x2t.spef &: $(BOUND_TOP_DEF) $(BOUND_TILE_DEF) $(BOUND_TILE_LEF) \
    $(BOUND_BUILD)/bpf_array_x2.spef scripts/over_tile_coupling.py
	@mkdir -p $(BOUND_BUILD)
	python3 scripts/over_tile_coupling.py --def $(BOUND_TOP_DEF) --tile-def $(BOUND_TILE_DEF) \
	  --tile-lef $(BOUND_TILE_LEF) --tech-lef $(BOUND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --rules $(BOUND_PLATFORM)/rcx_patterns.rules --spef $(BOUND_ARRAY_SPEF) --liberty $(BOUND_DRIVER_LIBS) \
	  --nets-out $(BOUND_BUILD)/over_tile_nets.tsv --spef-base $(BOUND_BUILD)/bpf_array_x2.spef \
	  --spef-out $(BOUND_BUILD)/bpf_array_x2t.spef > $(BOUND_BUILD)/over_tile.txt \
	  || { cat $(BOUND_BUILD)/over_tile.txt; rm -f $(BOUND_BUILD)/over_tile.txt; exit 1; }

xtalk-over-tile: $(BOUND_BUILD)/over_tile.txt
	@cat $<

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# xtalk_run LEVEL GRADE MODE CORNER COUPLING: one openroad session
define xtalk_run
$(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_$(5)/paths.tsv: $(call xtalk_spef,$(1),$(5)) scripts/xtalk_bound.tcl
	@mkdir -p $$(@D)
	@echo "xtalk bound: $(1), grade $(2), $(3) at $(4), coupling $(5)"
	@export FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 CLK_PERIOD_PS=$(PERIOD_$(2)) \
	  BOUND_LEVEL=$(1) BOUND_MODE=$(3) BOUND_CORNER=$(4) BOUND_ODB=$(BOUND_ODB_$(1)) \
	  BOUND_SPEF=$(call xtalk_spef,$(1),$(5)) BOUND_TILE_LIB=$(BOUND_TILE_LIB_$(4)) BOUND_LIB_DIR=$(BOUND_LIBS_$(1)) \
	  BOUND_OUT=$$(@D); \
	  /usr/bin/time -f "%e s, %M kB" -o $$(@D)/time.txt \
	  openroad -threads $(BOUND_THREADS) -no_init -no_splash -exit scripts/xtalk_bound.tcl > $$(@D)/run.log 2>&1 \
	  || { grep -v STA-1212 $$(@D)/run.log | tail -20; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/run.log; cat $$(@D)/time.txt
endef

# Setup at SS with coupling counted once and twice, hold at FF with it
# counted once and not at all, and on the top setup with the tile metal
# added as well
BOUND_RUNS_tile  := func_ss_x1 func_ss_x2 func_ff_x1 func_ff_x0 shift_ff_x1 shift_ff_x0
BOUND_RUNS_array := $(BOUND_RUNS_tile) func_ss_x2t

$(foreach level,array tile,$(foreach grade,$(GRADES),$(foreach run,$(BOUND_RUNS_$(level)),\
  $(eval $(call xtalk_run,$(level),$(grade),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run))))))))

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

xtalk_runs = $(foreach run,$(BOUND_RUNS_$(1)),$(BOUND_BUILD)/$(1)/$(2)/$(run)/paths.tsv)

define xtalk_table
$(BOUND_BUILD)/$(1)/$(2)/table.txt: $(call xtalk_runs,$(1),$(2)) scripts/xtalk_bound.tcl
	@BOUND_TABLE=$$@ BOUND_RUNS="$(foreach run,$(BOUND_RUNS_$(1)),$(run) $(BOUND_BUILD)/$(1)/$(2)/$(run))" \
	  tclsh scripts/xtalk_bound.tcl
endef

$(foreach level,array tile,$(foreach grade,$(GRADES),$(eval $(call xtalk_table,$(level),$(grade)))))

xtalk-bound-array: $(foreach grade,$(GRADES),$(BOUND_BUILD)/array/$(grade)/table.txt)
	@for grade in $(GRADES); do echo "bpf_array, grade $$grade"; cat $(BOUND_BUILD)/array/$$grade/table.txt; echo; done

xtalk-bound-tile: $(foreach grade,$(GRADES),$(BOUND_BUILD)/tile/$(grade)/table.txt)
	@for grade in $(GRADES); do echo "bpf_tile, grade $$grade"; cat $(BOUND_BUILD)/tile/$$grade/table.txt; echo; done

xtalk-bound: xtalk-bound-array xtalk-bound-tile xtalk-bound-flat xtalk-over-tile

# ----------------------------------------------------------------------
# Both levels flat
# ----------------------------------------------------------------------

# The routed top netlist and the tile's, with sign-off's extraction of
# each level scaled alike, timed flat as make flat-timing times them (the
# layout tool's plain timer, with no crosstalk terms, since the open timer does
# not link the netlists without the cells' LEF): setup at SS with
# couplings once and twice, hold at FF with them once and not at all.
BOUND_TOP_NETLIST  ?= $(BUILD)/bpf_array/6_final.v
BOUND_TILE_NETLIST ?= $(BOUND_VIEWS)/bpf_tile.v
BOUND_FLAT_RUNS    := func_ss_x1 func_ss_x2 func_ff_x1 func_ff_x0 shift_ff_x0

# xtalk_flat_run GRADE MODE CORNER COUPLING
define xtalk_flat_run
$(BOUND_BUILD)/flat/$(1)/$(2)_$(3)_$(4)/flat_timing.rpt: $(call xtalk_spef,array,$(4)) $(call xtalk_spef,tile,$(4)) \
    scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "xtalk bound flat: grade $(1), $(2) at $(3), coupling $(4)"
	@export FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 CLK_PERIOD_PS=$(PERIOD_$(1)) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	  FLAT_TOP_NETLIST=$(BOUND_TOP_NETLIST) FLAT_TOP_SPEF=$(call xtalk_spef,array,$(4)) \
	  FLAT_TOP_SOURCE="sign-off's extraction, couplings $(4)" FLAT_TILE_NETLIST=$(BOUND_TILE_NETLIST) \
	  FLAT_TILE_SPEFS="$(foreach tile,0 1 2 3 4 5 6 7,$(call xtalk_spef,tile,$(4)))" FLAT_REPORT_DIR=$$(@D); \
	  $$(call pnr_run,scripts/flat_timing.tcl,$$(@D)/run.log); \
	  test -f $$@ || { grep -v STA-1212 $$(@D)/run.log | tail -20; exit 1; }
endef

$(foreach grade,$(GRADES),$(foreach run,$(BOUND_FLAT_RUNS),\
  $(eval $(BOUND_BUILD)/flat/$(grade)/$(run)/flat_timing.rpt: PNR_THREADS = $(BOUND_THREADS)) \
  $(eval $(call xtalk_flat_run,$(grade),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run)))))))

xtalk-bound-flat: $(foreach grade,$(GRADES),$(foreach run,$(BOUND_FLAT_RUNS),$(BOUND_BUILD)/flat/$(grade)/$(run)/flat_timing.rpt))
	@for grade in $(GRADES); do for run in $(BOUND_FLAT_RUNS); do \
	  printf '%s %-12s ' $$grade $$run; \
	  grep -h '^worst setup\|^worst hold' $(BOUND_BUILD)/flat/$$grade/$$run/flat_timing.rpt | tr '\n' ' ' | tr -s ' '; echo; \
	done; done

# ----------------------------------------------------------------------
# Coupling share of the hop nets
# ----------------------------------------------------------------------

# Both nets of the ten hops with the least setup slack at SS with
# coupling doubled, and both nets of every hop that runs mostly on M2, in
# sign-off's extraction and in the router's extraction with its pairs
BOUND_PAIRS_SPEF ?=
BOUND_SHARE_RUN  := $(BOUND_BUILD)/array/$(LAYOUT_GRADE)/func_ss_x2

xtalk-share: $(BOUND_SHARE_RUN)/paths.tsv scripts/coupling_share.py
	@test -n "$(BOUND_PAIRS_SPEF)" || { echo "xtalk-share: BOUND_PAIRS_SPEF must name the router's extraction"; exit 1; }
	@grep -v '^#' $(BOUND_SHARE_RUN)/repeaters.tsv | sort -t "$$(printf '\t')" -k12,12g -k1,1 | head -10 \
	  | cut -f6,7 | tr '\t' '\n' > $(BOUND_BUILD)/worst_hop_nets.txt
	@grep -v '^#' $(BOUND_SHARE_RUN)/repeaters.tsv | awk -F '\t' '$$5 == "M2" { print $$6; print $$7 }' \
	  > $(BOUND_BUILD)/m2_hop_nets.txt
	python3 scripts/coupling_share.py $(BOUND_ARRAY_SPEF) $(BOUND_PAIRS_SPEF) --labels signoff pairs \
	  --nets $(BOUND_BUILD)/worst_hop_nets.txt --out $(BOUND_BUILD)/share_worst_hops.txt
	python3 scripts/coupling_share.py $(BOUND_ARRAY_SPEF) $(BOUND_PAIRS_SPEF) --labels signoff pairs \
	  --nets $(BOUND_BUILD)/m2_hop_nets.txt --out $(BOUND_BUILD)/share_m2_hops.txt
	@cat $(BOUND_BUILD)/share_worst_hops.txt; echo; echo "Hops mostly on M2"; tail -2 $(BOUND_BUILD)/share_m2_hops.txt

# The copy must refuse a file that holds no coupling, such as its own
# copy with the couplings removed.
xtalk-bound-bad-input: $(BOUND_BUILD)/bpf_tile_x0.spef
	@if python3 scripts/spef_coupling.py --double $< $(BOUND_BUILD)/bad_input.spef; then \
	  echo "xtalk-bound-bad-input: a SPEF without couplings was copied"; exit 1; \
	else echo "xtalk-bound-bad-input: the copy refused a SPEF without couplings, as it must"; fi
