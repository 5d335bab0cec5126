# ======================================================================
# array.mk: top layout stages from floorplan to routing
# ======================================================================

ARRAY_BUILD   := $(BUILD)/bpf_array
ARRAY_LOGS    := $(ARRAY_BUILD)/logs
ARRAY_NETLIST := $(ARRAY_BUILD)/1_synth.v
ARRAY_SDC     := $(ARRAY_BUILD)/1_synth.sdc
ARRAY_CONFIG  := flow/array/config.tcl
# A layout run repeats exactly only at the same thread count, so the top is
# built at the count of its recorded run (top-route-5).
ARRAY_THREADS ?= 6

# The tile's hand-off views are used once its routed flow has written them.
# Until then an abstract of its placed database stands in for its LEF, with
# the same outline, pins and M6 straps, and a Liberty view that holds only
# the clock insertion delay.
TILE_VIEWS := $(BUILD)/bpf_tile/views
ifneq ($(wildcard $(TILE_VIEWS)/bpf_tile.lef),)
TILE_LEF      ?= $(TILE_VIEWS)/bpf_tile.lef
TILE_LIB      ?= $(TILE_VIEWS)/bpf_tile_ss.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/bpf_tile_ff.lib
else
TILE_LEF      ?= $(ARRAY_BUILD)/bpf_tile.lef
TILE_LIB      ?= $(ARRAY_BUILD)/bpf_tile_clock.lib
TILE_LIB_FAST ?= $(TILE_LIB)
endif
TILE_DB  := $(BUILD)/bpf_tile/3_place.odb

ARRAY_ENV := FLOW_CONFIG=$(ARRAY_CONFIG) FLOW_BUILD=$(ARRAY_BUILD) FLOW_NETLIST=$(ARRAY_NETLIST) \
             FLOW_SDC=$(ARRAY_SDC) FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_TILE_LEF=$(TILE_LEF) \
             FLOW_TILE_LIB=$(TILE_LIB) FLOW_TILE_LIB_FAST=$(TILE_LIB_FAST)

ARRAY_COMMON  := flow/common/setup.tcl tools/timing_terms.tcl flow/common/glitch_nets.tcl flow/array/glitch_mends.tcl \
                 flow/array/wdata_mends.tcl $(ARRAY_CONFIG) $(ARRAY_SDC) $(TILE_LIB)
ARRAY_CORNERS := flow/common/corners.tcl flow/array/corners.tcl $(TILE_LIB_FAST)

.PHONY: abstract-array floorplan-array place-array cts-array route-array ir-array picture-array picture-readme gds-array final-array views-array handoff

$(ARRAY_BUILD)/%.odb $(ARRAY_BUILD)/bpf_tile.lef: PNR_THREADS = $(ARRAY_THREADS)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# array_stage NAME SCRIPT INPUTS
# Stamped by the hashes of its inputs, as the tile stages are.
define array_stage
$(ARRAY_BUILD)/$(1).stamp: $(2) $(3) FORCE
	@mkdir -p $(ARRAY_LOGS)
	@{ sha256sum $(2) $(3); echo "clock period $(CLK_PERIOD_PS) ps"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ARRAY_BUILD)/$(1).odb: $(ARRAY_BUILD)/$(1).stamp
	@echo "array: $(1)"
	@export $(ARRAY_ENV) FLOW_STAGE=$(1); $$(call pnr_run,$(2),$(ARRAY_LOGS)/$(1).log) || { tail -20 $(ARRAY_LOGS)/$(1).log; exit 1; }
endef

$(ARRAY_BUILD)/bpf_tile.lef: $(TILE_DB) flow/array/abstract.tcl
	@mkdir -p $(ARRAY_LOGS)
	@export $(ARRAY_ENV) FLOW_TILE_DB=$(TILE_DB) FLOW_TILE_LEF=$@; \
	  $(call pnr_run,flow/array/abstract.tcl,$(ARRAY_LOGS)/abstract.log) || { tail -20 $(ARRAY_LOGS)/abstract.log; exit 1; }

$(ARRAY_BUILD)/bpf_tile_clock.lib: $(ARRAY_BUILD)/bpf_tile.lef $(ARRAY_CONFIG) scripts/tile_clock_view.py
	python3 scripts/tile_clock_view.py $< $@ --config $(ARRAY_CONFIG)

$(eval $(call array_stage,2_1_floorplan,flow/array/floorplan.tcl,$(ARRAY_COMMON) $(ARRAY_NETLIST) $(TILE_LEF)))
$(eval $(call array_stage,2_2_scan_swap,flow/array/scan_swap.tcl,$(ARRAY_COMMON) flow/common/scan.tcl $(ARRAY_BUILD)/2_1_floorplan.odb))
$(eval $(call array_stage,2_floorplan,flow/array/pdn.tcl,$(ARRAY_COMMON) $(ARRAY_BUILD)/2_2_scan_swap.odb))
$(eval $(call array_stage,3_place,flow/array/place.tcl,$(ARRAY_COMMON) flow/common/path_report.tcl flow/common/scan.tcl $(ARRAY_BUILD)/2_floorplan.odb))
$(eval $(call array_stage,4_cts,flow/array/cts.tcl,$(ARRAY_COMMON) $(ARRAY_CORNERS) flow/common/path_report.tcl $(ARRAY_BUILD)/3_place.odb))
$(eval $(call array_stage,5_1_grt,flow/array/global_route.tcl,$(ARRAY_COMMON) $(ARRAY_CORNERS) $(ARRAY_BUILD)/4_cts.odb))
$(eval $(call array_stage,5_2_route,flow/array/route.tcl,$(ARRAY_COMMON) $(ARRAY_BUILD)/5_1_grt.odb))
$(eval $(call array_stage,5_3_eco,flow/array/eco.tcl,$(ARRAY_COMMON) $(ARRAY_CORNERS) flow/common/parasitics.tcl $(ARRAY_BUILD)/5_2_route.odb))
$(eval $(call array_stage,6_final,flow/array/final.tcl,$(ARRAY_COMMON) $(ARRAY_BUILD)/5_3_eco.odb))


# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

abstract-array: $(ARRAY_BUILD)/bpf_tile.lef $(ARRAY_BUILD)/bpf_tile_clock.lib

floorplan-array: $(ARRAY_BUILD)/2_floorplan.odb
	@cat $(ARRAY_BUILD)/reports/2_1_floorplan.rpt

place-array: $(ARRAY_BUILD)/3_place.odb
	@head -5 $(ARRAY_BUILD)/reports/3_place.rpt
	@cat $(ARRAY_BUILD)/reports/3_2_scan_stitch.rpt

$(ARRAY_BUILD)/scan_chains.txt: $(ARRAY_BUILD)/3_place.odb ;

cts-array: $(ARRAY_BUILD)/4_cts.odb

route-array: $(ARRAY_BUILD)/5_1_grt.odb
	@cat $(ARRAY_BUILD)/reports/5_1_grt.rpt

final-array: $(ARRAY_BUILD)/6_final.odb
	@head -5 $(ARRAY_BUILD)/reports/6_final.rpt

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# array_picture STAGE [EXTRA]
define array_picture
$(ARRAY_BUILD)/$(1).png: $(ARRAY_BUILD)/$(1).odb flow/array/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ARRAY_ENV) FLOW_DEF=$(ARRAY_BUILD)/$(1).def FLOW_IMAGE=$$@ $(2) \
	  openroad -no_init -no_splash -exit flow/array/picture.tcl > $(ARRAY_LOGS)/picture_$(1).log 2>&1 \
	  || { tail -20 $(ARRAY_LOGS)/picture_$(1).log; exit 1; }
endef

$(foreach stage,2_floorplan 3_place 4_cts,$(eval $(call array_picture,$(stage))))
$(eval $(call array_picture,5_1_grt,FLOW_CONGESTION=1))

picture-array: $(ARRAY_BUILD)/2_floorplan.png $(ARRAY_BUILD)/3_place.png $(ARRAY_BUILD)/5_1_grt.png

# The small picture of the routed top in the README
doc/images/bpf_array_routed.png: $(ARRAY_BUILD)/6_final.def flow/array/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ARRAY_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 FLOW_LAYOUT_ONLY=1 \
	  openroad -no_init -no_splash -exit flow/array/picture.tcl > $(ARRAY_LOGS)/picture_readme.log 2>&1 \
	  || { tail -20 $(ARRAY_LOGS)/picture_readme.log; exit 1; }
	convert $@ -colors 32 PNG8:$@

picture-readme: doc/images/bpf_array_routed.png

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Static drop at the planned density, fed at the bumps
ir-array: $(ARRAY_BUILD)/4_cts.odb
	@export $(ARRAY_ENV); $(call pnr_run,flow/array/ir_drop.tcl,$(ARRAY_LOGS)/ir_drop.log) || { tail -20 $(ARRAY_LOGS)/ir_drop.log; exit 1; }
	@cat $(ARRAY_BUILD)/reports/ir_drop.rpt

ir-array: PNR_THREADS = $(ARRAY_THREADS)

# ----------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ARRAY_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_LEF)
ARRAY_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The tile's GDS is merged once its routed flow has written it; until
# then the tile stays an empty cell in the top's GDS.
TILE_GDS := $(wildcard $(BUILD)/bpf_tile/6_final.gds)
ifeq ($(TILE_GDS),)
ARRAY_ABSTRACT := bpf_tile
endif

$(ARRAY_BUILD)/6_final.def: $(ARRAY_BUILD)/6_final.odb ;

$(ARRAY_BUILD)/6_final.gds: $(ARRAY_BUILD)/6_final.def scripts/merge_gds.py $(TILE_GDS)
	klayout -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ARRAY_LEFS)" -rd gds="$(ARRAY_GDS) $(TILE_GDS)" -rd abstract="$(ARRAY_ABSTRACT)" \
	  > $(ARRAY_LOGS)/merge_gds.log 2>&1 || { grep -v Warning $(ARRAY_LOGS)/merge_gds.log | tail -5; exit 1; }
	@grep -v Warning $(ARRAY_LOGS)/merge_gds.log

gds-array: $(ARRAY_BUILD)/6_final.gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

ARRAY_VIEWS := $(ARRAY_BUILD)/views

# The functional SDC without its input drivers, as the tile's views take it
$(ARRAY_VIEWS)/view.sdc: constraints/bpf_array.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# array_view CORNER TAG: one session a corner
define array_view
$(ARRAY_VIEWS)/bpf_array_$(2).lib $(ARRAY_VIEWS)/bpf_array_$(2).spef &: $(ARRAY_BUILD)/6_final.odb flow/array/views.tcl \
    $(ARRAY_VIEWS)/view.sdc $(TILE_VIEWS)/bpf_tile_$(2).lib
	@echo "array: views at $(1)"
	@export $(ARRAY_ENV) FLOW_CORNER=$(1) FLOW_TILE_VIEWS=$(TILE_VIEWS) FLOW_VIEW_SDC=$(ARRAY_VIEWS)/view.sdc; \
	  $$(call pnr_run,flow/array/views.tcl,$(ARRAY_LOGS)/views_$(2).log) || { tail -20 $(ARRAY_LOGS)/views_$(2).log; exit 1; }
endef

$(eval $(call array_view,slow,ss))
$(eval $(call array_view,typical,tt))
$(eval $(call array_view,fast,ff))

$(ARRAY_VIEWS)/bpf_array.lef $(ARRAY_VIEWS)/bpf_array.v: $(ARRAY_VIEWS)/bpf_array_tt.lib ;

ARRAY_VIEW_FILES := $(foreach tag,ss tt ff,$(ARRAY_VIEWS)/bpf_array_$(tag).lib $(ARRAY_VIEWS)/bpf_array_$(tag).spef) \
                    $(ARRAY_VIEWS)/bpf_array.lef $(ARRAY_VIEWS)/bpf_array.v

views-array: $(ARRAY_VIEW_FILES)

# ----------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------

# Every view of both levels in one folder: one layout, its GDS, LEF,
# netlists and parasitics once, and an SDC for each speed grade, mode and
# corner, written from the sign-off runs of both grades
# (scripts/handoff_sdc.mk), which make release runs first.
HANDOFF := $(BUILD)/handoff

include scripts/handoff_sdc.mk

HANDOFF_TILE := $(BUILD)/bpf_tile/6_final.gds $(filter-out %.sdc,$(TILE_VIEW_FILES)) $(BUILD)/bpf_tile/scan_chains.txt
HANDOFF_TOP  := $(ARRAY_BUILD)/6_final.gds $(ARRAY_VIEW_FILES) $(ARRAY_BUILD)/scan_chains.txt signoff/bpf_array.power.toml

# Parasitics with their couplings kept by pairs, for crosstalk analysis
HANDOFF_COUPLED := $(BUILD)/xtalk/bpf_tile.spef $(BUILD)/xtalk/bpf_array.spef

handoff: $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_SDC) $(HANDOFF_COUPLED)
	@mkdir -p $(HANDOFF)/bpf_tile $(HANDOFF)/bpf_array
	cp $(HANDOFF_TILE) $(HANDOFF)/bpf_tile/
	cp $(HANDOFF_TOP) $(HANDOFF)/bpf_array/
	cp $(BUILD)/xtalk/bpf_tile.spef $(HANDOFF)/bpf_tile/bpf_tile_coupled.spef
	cp $(BUILD)/xtalk/bpf_array.spef $(HANDOFF)/bpf_array/bpf_array_coupled.spef
	mv $(HANDOFF)/bpf_tile/6_final.gds $(HANDOFF)/bpf_tile/bpf_tile.gds
	mv $(HANDOFF)/bpf_array/6_final.gds $(HANDOFF)/bpf_array/bpf_array.gds
	mv $(HANDOFF)/bpf_tile/scan_chains.txt $(HANDOFF)/bpf_tile/bpf_tile_scan_chains.txt
	mv $(HANDOFF)/bpf_array/scan_chains.txt $(HANDOFF)/bpf_array/bpf_array_scan_chains.txt
	@for file in $(HANDOFF)/*/*.sdc; do \
	  case " $(HANDOFF_SDC) " in *" $$file "*) ;; *) echo "removing stale $$file"; rm -f $$file;; esac; \
	done
	@ls -l $(HANDOFF)/bpf_tile $(HANDOFF)/bpf_array
	$(MAKE) handoff-sdc-check
