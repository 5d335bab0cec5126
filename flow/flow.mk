# ======================================================================
# flow.mk: tile layout stages from floorplan to placement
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

TILE_COMMON := flow/common/setup.tcl $(TILE_CONFIG) $(TILE_SDC)

.PHONY: pin-order-tile floorplan-tile place-tile ir-tile ci-tile check-floorplan-tile FORCE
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
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).stamp
	@echo "tile: $(1)"
	@export $(TILE_ENV); $$(call pnr_run,$(2),$(TILE_LOGS)/$(1).log) || { tail -20 $(TILE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,2_1_floorplan,flow/tile/floorplan.tcl,$(TILE_COMMON) $(TILE_NETLIST) $(TILE_PINS)))
$(eval $(call tile_stage,2_2_scan_swap,flow/tile/scan_swap.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_floorplan,flow/tile/pdn.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_2_scan_swap.odb))
$(eval $(call tile_stage,3_1_global_place,flow/tile/global_place.tcl,$(TILE_COMMON) $(TILE_BUILD)/2_floorplan.odb))
$(eval $(call tile_stage,3_2_scan_stitch,flow/tile/scan_stitch.tcl,$(TILE_COMMON) $(TILE_BUILD)/3_1_global_place.odb))
$(eval $(call tile_stage,3_place,flow/tile/place.tcl,$(TILE_COMMON) flow/common/path_report.tcl $(TILE_BUILD)/3_2_scan_stitch.odb))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

pin-order-tile: $(TILE_NETLIST)
	python3 scripts/pin_order.py $(TILE_NETLIST) $(TILE_PINS)

floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
	@cat $(TILE_BUILD)/reports/2_1_floorplan.rpt
	python3 scripts/check_floorplan.py --config $(TILE_CONFIG) --pins $(TILE_PINS) \
	  --stage floorplan $(TILE_BUILD)/2_floorplan.def

place-tile: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.png check-floorplan-tile
	@head -3 $(TILE_BUILD)/reports/3_place.rpt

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
