# ======================================================================
# layout.mk: functional ECO on the final top, its views and checks
# ======================================================================

ECO_BUILD := $(BUILD)/bpf_array_eco
ECO_LOGS  := $(ECO_BUILD)/logs
ECO_VIEWS := $(ECO_BUILD)/views

# The stage reads the base's final database and writes only to its own
# folder, at the thread count of the top's recorded run.
ECO_ENV := $(ARRAY_ENV) FLOW_BUILD=$(ECO_BUILD) FLOW_BASE=$(ARRAY_BUILD)

.PHONY: eco-array gds-array-eco views-array-eco handoff picture-eco scan-array-eco \
        flat-timing-eco tile-clock-eco targets-eco

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

ECO_INPUTS := flow/array/functional_eco.tcl $(ARRAY_COMMON) $(ARRAY_CORNERS) flow/common/parasitics.tcl \
              $(ARRAY_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.stamp: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_LOGS)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The rebuilt base must be release 1.0 before the ECO is applied to it.
$(ECO_BUILD)/6_final.odb: PNR_THREADS = $(ARRAY_THREADS)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(MAKE) identity-base
	@echo "array: functional ECO"
	@export $(ECO_ENV); $(call pnr_run,flow/array/functional_eco.tcl,$(ECO_LOGS)/functional_eco.log) \
	  || { tail -20 $(ECO_LOGS)/functional_eco.log; exit 1; }
	@grep -h '^placed\|^worst\|^cells\|^nets' $(ECO_BUILD)/reports/eco.rpt

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

eco-array: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/merge_gds.py $(TILE_GDS)
	klayout -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ARRAY_LEFS)" -rd gds="$(ARRAY_GDS) $(TILE_GDS)" -rd abstract="$(ARRAY_ABSTRACT)" \
	  > $(ECO_LOGS)/merge_gds.log 2>&1 || { grep -v Warning $(ECO_LOGS)/merge_gds.log | tail -5; exit 1; }
	@grep -v Warning $(ECO_LOGS)/merge_gds.log

gds-array-eco: $(ECO_BUILD)/6_final.gds

# Close picture of the new cells and their routes
ECO_PICTURE := $(ECO_BUILD)/eco_close.png

$(ECO_PICTURE): $(ECO_BUILD)/6_final.def flow/array/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/array/eco_picture.tcl > $(ECO_LOGS)/picture_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture_eco.log; exit 1; }

picture-eco: $(ECO_PICTURE)

# ----------------------------------------------------------------------
# Views of the top after the ECO
# ----------------------------------------------------------------------

$(ECO_VIEWS)/view.sdc: constraints/bpf_array.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# eco_view CORNER TAG: one session a corner
define eco_view
$(ECO_VIEWS)/bpf_array_$(2).lib $(ECO_VIEWS)/bpf_array_$(2).spef &: $(ECO_BUILD)/6_final.odb flow/array/views.tcl \
    $(ECO_VIEWS)/view.sdc $(TILE_VIEWS)/bpf_tile_$(2).lib
	@echo "array: ECO views at $(1)"
	@export $(ECO_ENV) FLOW_CORNER=$(1) FLOW_TILE_VIEWS=$(TILE_VIEWS) FLOW_VIEW_SDC=$(ECO_VIEWS)/view.sdc; \
	  $$(call pnr_run,flow/array/views.tcl,$(ECO_LOGS)/views_$(2).log) || { tail -20 $(ECO_LOGS)/views_$(2).log; exit 1; }
endef

$(eval $(call eco_view,slow,ss))
$(eval $(call eco_view,typical,tt))
$(eval $(call eco_view,fast,ff))

$(ECO_VIEWS)/bpf_array.lef $(ECO_VIEWS)/bpf_array.v: $(ECO_VIEWS)/bpf_array_tt.lib ;

ECO_VIEW_FILES := $(foreach tag,ss tt ff,$(ECO_VIEWS)/bpf_array_$(tag).lib $(ECO_VIEWS)/bpf_array_$(tag).spef) \
                  $(ECO_VIEWS)/bpf_array.lef $(ECO_VIEWS)/bpf_array.v

views-array-eco: $(ECO_VIEW_FILES)

# The tile's views are release 1.0's, and the top's come from the ECO.
# Scan chains and bump feed points are unchanged by it.
HANDOFF_ECO_TOP := $(ECO_BUILD)/6_final.gds $(ECO_VIEW_FILES) $(ARRAY_BUILD)/scan_chains.txt signoff/bpf_array.power.toml

handoff: $(HANDOFF_TILE) $(HANDOFF_ECO_TOP) \
    $(foreach level,bpf_tile bpf_array,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
	$(MAKE) identity-tile
	@mkdir -p $(HANDOFF)/bpf_tile $(HANDOFF)/bpf_array
	cp $(HANDOFF_TILE) $(HANDOFF)/bpf_tile/
	cp $(HANDOFF_ECO_TOP) $(HANDOFF)/bpf_array/
	mv $(HANDOFF)/bpf_tile/6_final.gds $(HANDOFF)/bpf_tile/bpf_tile.gds
	mv $(HANDOFF)/bpf_array/6_final.gds $(HANDOFF)/bpf_array/bpf_array.gds
	mv $(HANDOFF)/bpf_tile/scan_chains.txt $(HANDOFF)/bpf_tile/bpf_tile_scan_chains.txt
	mv $(HANDOFF)/bpf_array/scan_chains.txt $(HANDOFF)/bpf_array/bpf_array_scan_chains.txt
	@ls -l $(HANDOFF)/bpf_tile $(HANDOFF)/bpf_array

# ----------------------------------------------------------------------
# Own checks on the top after the ECO
# ----------------------------------------------------------------------

scan-array-eco: $(ECO_BUILD)/6_final.v
	$(MAKE) scan-array SCAN_TOP_NETLIST=$(ECO_BUILD)/6_final.v

flat-timing-eco: $(ECO_BUILD)/6_final.spef
	$(MAKE) flat-timing-all FLAT_TOP_LAYOUT=$(ECO_BUILD) FLAT_BUILD=$(BUILD)/flat_eco

tile-clock-eco: PNR_THREADS = $(ARRAY_THREADS)
tile-clock-eco: $(ECO_BUILD)/6_final.odb
	@export $(ECO_ENV); $(call pnr_run,scripts/tile_clock_arrival.tcl,$(ECO_LOGS)/tile_clock_arrival.log) \
	  || { tail -20 $(ECO_LOGS)/tile_clock_arrival.log; exit 1; }
	@cat $(ECO_BUILD)/reports/tile_clock_arrival.txt

# Drop of both levels comes from the sign-off reports, the top's from the
# run of its ECO configuration, which keeps the level's name.
targets-eco: $(ECO_BUILD)/6_final.def
	$(MAKE) targets TARGETS_TOP_DEF=$(ECO_BUILD)/6_final.def \
	  TARGETS_TOP_CLOCK=$(ECO_BUILD)/reports/clock_figures.txt
