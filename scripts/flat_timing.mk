# ======================================================================
# flat_timing.mk: flat timing of the top with its tile copies
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: flat-timing flat-timing-all

FLAT_BUILD      := $(BUILD)/flat
FLAT_TOP_LAYOUT := $(BUILD)/bpf_array
FLAT_TILE_VIEWS := $(BUILD)/bpf_tile/views
FLAT_THREADS    ?= 4

MODE   ?= func
CORNER ?= ss

# ----------------------------------------------------------------------
# Top netlist and parasitics
# ----------------------------------------------------------------------

# The routed top is read with its own netlist and SPEF. Until it is
# routed, the newest of its placed databases gives both, with wires
# estimated from the global routes where it has them.
#
# Files of the other builds are never prerequisites here, because a flat
# run must not start their stages. The estimate is therefore written anew
# on every call, and the timing script stops on a missing input.
FLAT_TOP_ROUTED_SPEF ?= $(FLAT_TOP_LAYOUT)/6_final.spef
FLAT_TOP_ROUTED      := $(and $(wildcard $(FLAT_TOP_ROUTED_SPEF)),$(wildcard $(FLAT_TOP_LAYOUT)/6_final.v))

ifneq ($(FLAT_TOP_ROUTED),)
FLAT_TOP_NETLIST := $(FLAT_TOP_LAYOUT)/6_final.v
FLAT_TOP_SPEF    := $(FLAT_TOP_ROUTED_SPEF)
FLAT_TOP_SOURCE  := routed, $(FLAT_TOP_SPEF)
else
FLAT_TOP_PLACED  := $(wildcard $(addprefix $(FLAT_TOP_LAYOUT)/,5_1_grt.odb 4_cts.odb 3_place.odb))
FLAT_TOP_DB      ?= $(firstword $(shell ls -t $(FLAT_TOP_PLACED) 2>/dev/null))
FLAT_ESTIMATE     = $(if $(findstring 5_1_grt,$(FLAT_TOP_DB)),global_routing,placement)
FLAT_TOP_NETLIST := $(FLAT_BUILD)/top/bpf_array.v
FLAT_TOP_SPEF    := $(FLAT_BUILD)/top/bpf_array.spef
FLAT_TOP_SOURCE   = estimated from $(notdir $(FLAT_TOP_DB)) by $(FLAT_ESTIMATE)

$(FLAT_TOP_SPEF): PNR_THREADS = $(FLAT_THREADS)
$(FLAT_TOP_SPEF): scripts/flat_top.tcl flat-top-refresh
	@test -n "$(FLAT_TOP_DB)" || { echo "flat: the top has no placed database"; exit 1; }
	@mkdir -p $(@D)
	@echo "flat: top parasitics $(FLAT_TOP_SOURCE)"
	@export FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLAT_TOP_DB=$(FLAT_TOP_DB) \
	  FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$@; \
	  $(call pnr_run,scripts/flat_top.tcl,$(@D)/flat_top.log) || { tail -20 $(@D)/flat_top.log; exit 1; }

endif

.PHONY: flat-top-refresh
flat-top-refresh:

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# flat_run GRADE MODE CORNER: one corner a session, as sign-off times
# them, at the grade's period
define flat_run
.PHONY: flat-timing-$(1)-$(2)-$(3)
flat-timing-$(1)-$(2)-$(3): PNR_THREADS = $(FLAT_THREADS)
flat-timing-$(1)-$(2)-$(3): $(filter $(FLAT_BUILD)/%,$(FLAT_TOP_SPEF))
	@mkdir -p $(FLAT_BUILD)/$(1)/$(2)_$(3)
	@rm -f $(FLAT_BUILD)/$(1)/$(2)_$(3)/flat_timing.rpt
	@echo "flat: grade $(1), $(2) at $(3)"
	@export FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLAT_MODE=$(2) FLAT_CORNER=$(3) CLK_PERIOD_PS=$(PERIOD_$(1)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_SOURCE="$(FLAT_TOP_SOURCE)" \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_VIEWS)/bpf_tile.v \
	  FLAT_TILE_SPEFS="$$(or $$(FLAT_TILE_SPEFS),$$(foreach tile,0 1 2 3 4 5 6 7,$(FLAT_TILE_VIEWS)/bpf_tile_$(3).spef))" \
	  FLAT_REPORT_DIR=$(FLAT_BUILD)/$(1)/$(2)_$(3); \
	  /usr/bin/time -f "%e s, %M kB" -o $(FLAT_BUILD)/$(1)/$(2)_$(3)/time.txt \
	  $$(call pnr_run,scripts/flat_timing.tcl,$(FLAT_BUILD)/$(1)/$(2)_$(3)/flat_timing.log); status=$$$$?; \
	  if [ -f $(FLAT_BUILD)/$(1)/$(2)_$(3)/flat_timing.rpt ]; then cat $(FLAT_BUILD)/$(1)/$(2)_$(3)/flat_timing.rpt; fi; \
	  if [ $$$$status -ne 0 ]; then grep -h "Error" $(FLAT_BUILD)/$(1)/$(2)_$(3)/flat_timing.log; fi; \
	  cat $(FLAT_BUILD)/$(1)/$(2)_$(3)/time.txt; exit $$$$status
endef

$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_run,$(grade),$(mode),$(corner))))))

GRADE ?= $(LAYOUT_GRADE)

flat-timing: flat-timing-$(GRADE)-$(MODE)-$(CORNER)

# Every grade, mode and corner; all run, and make fails after the last if
# any failed.
FLAT_RUNS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,ss ff,flat-timing-$(grade)-$(mode)-$(corner))))

flat-timing-all:
	@failed=""; for run in $(FLAT_RUNS); do \
	  $(MAKE) $$run || failed="$$failed $$run"; \
	done; test -z "$$failed" || { echo "flat timing failed in:$$failed"; exit 1; }
