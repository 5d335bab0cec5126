# ======================================================================
# flow.mk: tile layout stages from floorplan to GDS
# ======================================================================

FLOW_HOME    ?= /opt/orfs/flow
TILE_BUILD   := $(BUILD)/bpf_tile
TILE_LOGS    := $(TILE_BUILD)/logs
TILE_NETLIST := $(TILE_BUILD)/1_synth.v
TILE_SDC     := $(TILE_BUILD)/1_synth.sdc
TILE_CONFIG  := flow/tile/config.tcl
TILE_PINS    := flow/tile/bpf_tile.pins

TILE_ENV := FLOW_CONFIG=$(TILE_CONFIG) FLOW_BUILD=$(TILE_BUILD) FLOW_NETLIST=$(TILE_NETLIST) \
            FLOW_SDC=$(TILE_SDC) FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7

TILE_COMMON := flow/common/setup.tcl tools/timing_terms.tcl $(TILE_CONFIG) $(TILE_SDC)

.PHONY: pin-order-tile floorplan-tile place-tile ir-tile ci-tile check-floorplan-tile FORCE
.PHONY: cts-tile route-tile views-tile
FORCE:

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# tile_stage NAME SCRIPT INPUTS
# A stage reruns only when the content of one of its inputs changes: its
# stamp holds their hashes and is rewritten only then.
define tile_stage
$(TILE_BUILD)/$(1).stamp: $(2) $(3) FORCE
	@mkdir -p $(TILE_LOGS)
	@{ sha256sum $(2) $(3); echo "clock period $(CLK_PERIOD_PS) ps"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).stamp
	@echo "tile: $(1)"
	@export $(TILE_ENV) FLOW_STAGE=$(1); $$(call pnr_run,$(2),$(TILE_LOGS)/$(1).log) || { tail -20 $(TILE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,2_1_floorplan,flow/tile/floorplan.tcl,$(TILE_COMMON) $(TILE_NETLIST) $(TILE_PINS)))
$(eval $(call tile_stage,2_2_scan_swap,flow/tile/scan_swap.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_floorplan,flow/tile/pdn.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_2_scan_swap.odb))
$(eval $(call tile_stage,3_1_global_place,flow/tile/global_place.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_floorplan.odb))
$(eval $(call tile_stage,3_2_scan_stitch,flow/tile/scan_stitch.tcl,$(TILE_COMMON) $(TILE_BUILD)/3_1_global_place.odb))
$(eval $(call tile_stage,3_place,flow/tile/place.tcl,$(TILE_COMMON) flow/common/path_report.tcl $(TILE_BUILD)/3_2_scan_stitch.odb))

TILE_LATE := $(TILE_COMMON) tools/pnr.mk flow/common/corners.tcl flow/common/parasitics.tcl flow/common/path_report.tcl flow/common/glitch_nets.tcl \
             flow/tile/backend.tcl

$(eval $(call tile_stage,4_cts,flow/tile/cts.tcl,$(TILE_LATE) $(TILE_BUILD)/3_place.odb))
$(eval $(call tile_stage,5_1_global_route,flow/tile/global_route.tcl,$(TILE_LATE) $(TILE_BUILD)/4_cts.odb))
$(eval $(call tile_stage,5_route,flow/tile/route.tcl,$(TILE_LATE) $(TILE_BUILD)/5_1_global_route.odb))
$(eval $(call tile_stage,5_2_eco,flow/tile/eco.tcl,$(TILE_LATE) $(TILE_BUILD)/5_route.odb))
$(eval $(call tile_stage,6_final,flow/tile/finish.tcl,$(TILE_LATE) $(TILE_BUILD)/5_2_eco.odb))

$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.odb ;

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

TILE_VIEWS := $(TILE_BUILD)/views

# tile_view CORNER TAG: one session a corner
define tile_view
$(TILE_VIEWS)/bpf_tile_$(2).lib $(TILE_VIEWS)/bpf_tile_$(2).spef &: $(TILE_BUILD)/6_final.odb flow/tile/views.tcl $(TILE_LATE)
	@mkdir -p $(TILE_VIEWS)
	@echo "tile: views at $(1)"
	@export $(TILE_ENV) FLOW_CORNER=$(1) TIMING_VIEW=1; $$(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/views_$(2).log) \
	  || { tail -20 $(TILE_LOGS)/views_$(2).log; exit 1; }
endef

$(eval $(call tile_view,slow,ss))
$(eval $(call tile_view,typical,tt))
$(eval $(call tile_view,fast,ff))

$(TILE_VIEWS)/bpf_tile.lef $(TILE_VIEWS)/bpf_tile.v: $(TILE_VIEWS)/bpf_tile_tt.lib ;

$(TILE_VIEWS)/bpf_tile.sdc: constraints/bpf_tile.sdc
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/bpf_tile.pins: $(TILE_PINS)
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

TILE_VIEW_FILES := $(foreach tag,ss tt ff,$(TILE_VIEWS)/bpf_tile_$(tag).lib $(TILE_VIEWS)/bpf_tile_$(tag).spef) \
                   $(TILE_VIEWS)/bpf_tile.lef $(TILE_VIEWS)/bpf_tile.v $(TILE_VIEWS)/bpf_tile.sdc $(TILE_VIEWS)/bpf_tile.pins

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The routed DEF streamed with the kit's cell layouts
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --top bpf_tile $< $@ > $(TILE_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

pin-order-tile: $(TILE_NETLIST)
	python3 scripts/pin_order.py $(TILE_NETLIST) $(TILE_PINS)

# The pin order written again from the netlist, which sign-off compares
# with the committed one
$(TILE_BUILD)/pins/bpf_tile.pins: $(TILE_NETLIST) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(TILE_NETLIST) $@

floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
	@cat $(TILE_BUILD)/reports/2_1_floorplan.rpt
	python3 scripts/check_floorplan.py --config $(TILE_CONFIG) --pins $(TILE_PINS) \
	  --stage floorplan $(TILE_BUILD)/2_floorplan.def

place-tile: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.png check-floorplan-tile
	@head -3 $(TILE_BUILD)/reports/3_place.rpt

cts-tile: $(TILE_BUILD)/4_cts.odb
	@head -5 $(TILE_BUILD)/reports/4_cts.rpt

route-tile: $(TILE_BUILD)/6_final.gds
	@head -6 $(TILE_BUILD)/reports/6_final.rpt

views-tile: $(TILE_VIEW_FILES)
	@grep -h 'latency_mean\|latency_spread\|clock_slew' $(TILE_BUILD)/reports/views_clock_*.rpt

$(TILE_BUILD)/3_place.png: $(TILE_BUILD)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) FLOW_DEF=$(TILE_BUILD)/3_place.def FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/picture.log; exit 1; }

# Static drop at the planned power density, with a trial clock tree
ir-tile: $(TILE_BUILD)/3_place.odb
	@export $(TILE_ENV); $(call pnr_run,flow/tile/ir_drop.tcl,$(TILE_LOGS)/ir_drop.log) || { tail -20 $(TILE_LOGS)/ir_drop.log; exit 1; }
	@cat $(TILE_BUILD)/reports/ir_drop.rpt

check-floorplan-tile: $(TILE_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --config $(TILE_CONFIG) --pins $(TILE_PINS) \
	  --chains $(TILE_BUILD)/scan_chains.txt $(TILE_BUILD)/3_place.def

# Through global placement and stitching, then one session that rereads
# the constraints and fails on an untimed end or a constraint that matches
# nothing, on an open supply and on a macro out of place.
ci-tile: $(TILE_BUILD)/3_2_scan_stitch.odb
	@export $(TILE_ENV); $(call pnr_checked,flow/tile/ci_check.tcl,$(TILE_LOGS)/ci_check.log,$(TILE_BUILD)/ci_check.json) \
	  || { grep -A3 -i 'error\|fail' $(TILE_LOGS)/ci_check.log | tail -30; exit 1; }
	python3 scripts/check_floorplan.py --config $(TILE_CONFIG) --pins $(TILE_PINS) \
	  --chains $(TILE_BUILD)/scan_chains.txt --stage global $(TILE_BUILD)/3_2_scan_stitch.def

# Small picture of the placed tile for the README
doc/images/bpf_tile_placed.png: $(TILE_BUILD)/3_place.odb flow/common/picture.tcl
	@mkdir -p $(@D) $(TILE_BUILD)/doc_picture
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) FLOW_DEF=$(TILE_BUILD)/3_place.def \
	  FLOW_IMAGE=$(TILE_BUILD)/doc_picture/placed.png FLOW_IMAGE_WIDTH=600 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_LOGS)/doc_picture.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/doc_picture.log; exit 1; }
	cp $(TILE_BUILD)/doc_picture/placed.png $@

picture-tile: doc/images/bpf_tile_placed.png
