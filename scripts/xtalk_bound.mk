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
# rules, and x2t adds it to the doubled copy. The tile's views are read as
# they are and are no prerequisites, so that the bound never starts a
# layout run.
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

$(BOUND_BUILD)/over_tile.txt $(BOUND_BUILD)/bpf_array_x2t.spef &: $(BOUND_TOP_DEF) $(BOUND_TILE_DEF) \
    $(BOUND_BUILD)/bpf_array_x2.spef scripts/over_tile_coupling.py
	@mkdir -p $(BOUND_BUILD)
	@test -f $(BOUND_TILE_LEF) || { echo "xtalk bound: no tile view $(BOUND_TILE_LEF)"; exit 1; }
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
	  BOUND_OUT=$$(@D) $(if $(filter x1,$(5)),BOUND_WINDOWS=$$(@D)/windows.tsv); \
	  /usr/bin/time -f "%e s, %M kB" -o $$(@D)/time.txt \
	  openroad -threads $(BOUND_THREADS) -no_init -no_splash -exit scripts/xtalk_bound.tcl > $$(@D)/run.log 2>&1 \
	  || { grep -v STA-1212 $$(@D)/run.log | tail -20; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/run.log; cat $$(@D)/time.txt
endef

# ----------------------------------------------------------------------
# The check of record: each coupling at its own factor
# ----------------------------------------------------------------------

# Each coupling is grounded at the factor that the table of circuit
# simulations gives for its victim's class and the ratio of the two nets'
# slews: opposite for late edges, the same way for early ones. A clock
# net keeps a coupling at 1 where the aggressor's window cannot meet its
# rising edge. The x1 runs give each net's class, slew and window.
BOUND_FACTORS := scripts/xtalk_factor.tsv
BOUND_CLASSES_array ?= clock=top_clock,hop_M2=top_hop_m2,hop_M4=top_hop_m4,hop_M6=top_hop_m6,hop_-=top_hop_m4,tile_in=top_tile_in,data=top_reg_d,port_in=top_reg_d
BOUND_CLASSES_tile  ?= clock=tile_clock,data=tile_reg_d,port_in=tile_reg_d

# pair_copy LEVEL GRADE MODE CORNER SENSE
define pair_copy
$(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_$(5).spef: $(BOUND_SPEF_$(1)) $(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_x1/paths.tsv \
    scripts/spef_coupling.py scripts/xtalk_factor.py $(BOUND_FACTORS)
	python3 scripts/spef_coupling.py --ground 1 --windows $(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_x1/windows.tsv \
	  --sense $(5) --table $(BOUND_FACTORS) --classes $(BOUND_CLASSES_$(1)) $$< $$@ > $$@.txt || { cat $$@.txt; exit 1; }
	@cat $$@.txt
endef

# The tiles' metal under the top's wires is counted on the late copy at
# 3, the factor of an aggressor outside the table.
define tile_metal_copy
$(BOUND_BUILD)/array/$(1)/func_ss_oppositet.spef: $(BOUND_BUILD)/array/$(1)/func_ss_opposite.spef $(BOUND_TOP_DEF) \
    $(BOUND_TILE_DEF) scripts/over_tile_coupling.py
	@test -f $(BOUND_TILE_LEF) || { echo "xtalk bound: no tile view $(BOUND_TILE_LEF)"; exit 1; }
	python3 scripts/over_tile_coupling.py --def $(BOUND_TOP_DEF) --tile-def $(BOUND_TILE_DEF) \
	  --tile-lef $(BOUND_TILE_LEF) --tech-lef $(BOUND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --rules $(BOUND_PLATFORM)/rcx_patterns.rules --spef $(BOUND_ARRAY_SPEF) --liberty $(BOUND_DRIVER_LIBS) \
	  --coupling-factor 3 --spef-base $$< --spef-out $$@ > $$@.txt || { cat $$@.txt; exit 1; }
endef

# record_run LEVEL GRADE MODE CORNER: setup at SS reads late edges on the
# opposite copy and early ones on the same-way copy, with the
# reconvergence credit read on sign-off's file as it is; hold at FF reads
# early edges on the same-way copy and late ones on the opposite copy,
# with the timer's own credit.
record_late = $(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_opposite$(if $(filter array_ss,$(1)_$(4)),t).spef

define record_run
$(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_record/paths.tsv: $(call record_late,$(1),$(2),$(3),$(4)) \
    $(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_same.spef scripts/xtalk_bound.tcl
	@mkdir -p $$(@D)
	@echo "xtalk bound: $(1), grade $(2), $(3) at $(4), each coupling at its factor"
	@export FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 CLK_PERIOD_PS=$(PERIOD_$(2)) \
	  BOUND_LEVEL=$(1) BOUND_MODE=$(3) BOUND_CORNER=$(4) BOUND_ODB=$(BOUND_ODB_$(1)) \
	  BOUND_TILE_LIB=$(BOUND_TILE_LIB_$(4)) BOUND_LIB_DIR=$(BOUND_LIBS_$(1)) BOUND_OUT=$$(@D) \
	  BOUND_SPEF=$(call record_late,$(1),$(2),$(3),$(4)) BOUND_SPEF_EARLY=$(BOUND_BUILD)/$(1)/$(2)/$(3)_$(4)_same.spef \
	  $(if $(filter ss,$(4)),BOUND_SPEF_CREDIT=$(BOUND_SPEF_$(1))); \
	  /usr/bin/time -f "%e s, %M kB" -o $$(@D)/time.txt \
	  openroad -threads $(BOUND_THREADS) -no_init -no_splash -exit scripts/xtalk_bound.tcl > $$(@D)/run.log 2>&1 \
	  || { grep -v STA-1212 $$(@D)/run.log | tail -20; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/run.log; cat $$(@D)/time.txt
endef

BOUND_RECORD_RUNS := func_ss func_ff shift_ff
$(foreach level,array tile,$(foreach grade,$(GRADES),$(foreach run,$(BOUND_RECORD_RUNS),\
  $(foreach sense,opposite same,$(eval $(call pair_copy,$(level),$(grade),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(sense)))) \
  $(eval $(call record_run,$(level),$(grade),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))))
$(foreach grade,$(GRADES),$(eval $(call tile_metal_copy,$(grade))))

.PHONY: xtalk-bound-record
xtalk-bound-record: $(foreach level,array tile,$(foreach grade,$(GRADES),$(foreach run,$(BOUND_RECORD_RUNS),\
  $(BOUND_BUILD)/$(level)/$(grade)/$(run)_record/paths.tsv)))

# Setup at SS with coupling counted once and twice, hold at FF with it
# counted once and not at all, each coupling at its factor at both, and
# on the top setup with the tile metal added as well
BOUND_RUNS_tile  := func_ss_x1 func_ss_x2 func_ss_record func_ff_x1 func_ff_x0 func_ff_record \
                    shift_ff_x1 shift_ff_x0 shift_ff_record
BOUND_RUNS_array := $(BOUND_RUNS_tile) func_ss_x2t

$(foreach level,array tile,$(foreach grade,$(GRADES),$(foreach run,$(filter-out %_record,$(BOUND_RUNS_$(level))),\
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
