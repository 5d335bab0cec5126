# ======================================================================
# scripts.mk: scan shift simulation and target checks
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: scan-tile scan-array targets-tile targets targets-bad-input ir-estimate-array picture-pin-edge ir-maps tile-clock ir-estimate-floorplan spine-cuts hop-delay hop-delay-routed corner-slack tile-port-slack

# ----------------------------------------------------------------------
# Scan shift through every chain of the tile
# ----------------------------------------------------------------------

# Longest scan link at both levels, in um between the pins: from scan_in
# to the first flop, from flop to flop and from the last flop to scan_out
SCAN_LINK_LIMIT_UM := 200

TILE_LAYOUT := $(BUILD)/bpf_tile
NETLIST     ?= $(firstword $(wildcard $(TILE_LAYOUT)/6_final.v) $(TILE_LAYOUT)/3_place.v)
SCAN_DEF    ?= $(patsubst %.v,%.def,$(NETLIST))
CHAINS      ?= $(TILE_LAYOUT)/scan_chains.txt
SCAN_WORK   := $(BUILD)/scripts/scan_tile

scan-tile: $(NETLIST) $(CHAINS) tb/scan/scan_shift_tb.sv scripts/scan_shift.py scripts/scan_links.py
	@python3 scripts/scan_links.py $(SCAN_DEF) --chains $(CHAINS) --ports --limit $(SCAN_LINK_LIMIT_UM)
	@python3 scripts/scan_shift.py prepare --netlist $(NETLIST) --chains $(CHAINS) \
	  --bench tb/scan/scan_shift_tb.sv --work $(SCAN_WORK)
	@$(SIM) $(SIM_THREADS) $(SIM_GATES) $(SIM_LIST) $(SCAN_WORK)/files.f $(SIM_TOP) scan_shift_tb \
	  > $(SCAN_WORK)/sim.log 2>&1; \
	python3 scripts/scan_shift.py check --chains $(CHAINS) --status $$? $(SCAN_WORK)/sim.log

# ----------------------------------------------------------------------
# Scan shift through every chain of the array
# ----------------------------------------------------------------------

# The top's final netlist, or else the newest one its layout has written.
# The layout's files are read as they are and are no prerequisites, so that
# a simulation never starts a layout run of the top or the tile.
SCAN_TOP_LAYOUT      := $(BUILD)/bpf_array
SCAN_TOP_STAGES       = $(wildcard $(addprefix $(SCAN_TOP_LAYOUT)/,5_2_route.v 4_cts.v 3_place.v))
SCAN_TOP_NETLIST     ?= $(firstword $(wildcard $(SCAN_TOP_LAYOUT)/6_final.v) \
                          $(if $(SCAN_TOP_STAGES),$(shell ls -t $(SCAN_TOP_STAGES) | head -1)))
SCAN_TOP_DEF         ?= $(patsubst %.v,%.def,$(SCAN_TOP_NETLIST))
SCAN_TOP_CHAINS      ?= $(SCAN_TOP_LAYOUT)/scan_chains.txt
SCAN_TILE_NETLIST    ?= $(TILE_LAYOUT)/views/bpf_tile.v
SCAN_TILE_CHAINS     ?= $(TILE_LAYOUT)/scan_chains.txt
SCAN_ARRAY_WORK      := $(BUILD)/scripts/scan_array
SCAN_ARRAY_ARGS       = --chains $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_TILE_CHAINS) --clocks clk pclk

scan-array: tb/scan/scan_array_tb.sv tb/scan/scan_shift_driver.sv scripts/scan_shift.py scripts/scan_links.py
	@python3 scripts/scan_links.py "$(SCAN_TOP_DEF)" --chains $(SCAN_TOP_CHAINS) --ports --limit $(SCAN_LINK_LIMIT_UM)
	@python3 scripts/scan_shift.py prepare $(SCAN_ARRAY_ARGS) --netlist "$(SCAN_TOP_NETLIST)" \
	  --tile-netlist $(SCAN_TILE_NETLIST) --bench tb/scan/scan_array_tb.sv --work $(SCAN_ARRAY_WORK)
	@/usr/bin/time -v -o $(SCAN_ARRAY_WORK)/time.txt \
	  $(SIM) $(SIM_THREADS) $(SIM_GATES) $(SIM_LIST) $(SCAN_ARRAY_WORK)/files.f $(SIM_TOP) scan_array_tb \
	  > $(SCAN_ARRAY_WORK)/sim.log 2>&1; \
	status=$$?; \
	grep -E 'Elapsed|Maximum resident' $(SCAN_ARRAY_WORK)/time.txt; \
	python3 scripts/scan_shift.py check $(SCAN_ARRAY_ARGS) --status $$status $(SCAN_ARRAY_WORK)/sim.log

# ----------------------------------------------------------------------
# Targets outside sign-off
# ----------------------------------------------------------------------

# The latest layout of each level is judged. In CI mode the top's targets
# are skipped while the top has no layout, and in sign-off mode they fail.
TARGETS_TILE_DEF  ?= $(firstword $(wildcard $(TILE_LAYOUT)/6_final.def) $(TILE_LAYOUT)/3_place.def)
TARGETS_TOP_DEF   ?= $(firstword $(wildcard $(BUILD)/bpf_array/6_final.def $(BUILD)/bpf_array/3_place.def))
TARGETS_TOP_CLOCK ?= $(wildcard $(BUILD)/bpf_array/reports/clock_figures.txt)
TARGETS_SLEW      ?= $(wildcard $(BUILD)/bpf_array/reports/clock_slew.txt)

# Drop of both levels at each grade's own workload power, from each
# grade's sign-off runs. Sign-off mode names every grade, and fails on a
# missing report; CI mode names the grades whose two reports exist.
targets_ir = --ir-reports $(1) $(BUILD)/signoff/bpf_tile-$(1)/report.json $(BUILD)/signoff/bpf_array-$(1)/report.json
TARGETS_IR_ALL   = $(foreach grade,$(GRADES),$(call targets_ir,$(grade)))
TARGETS_IR_FOUND = $(foreach grade,$(GRADES),$(if $(and $(wildcard $(BUILD)/signoff/bpf_tile-$(grade)/report.json),\
                     $(wildcard $(BUILD)/signoff/bpf_array-$(grade)/report.json)),$(call targets_ir,$(grade))))

TARGETS_ARGS = --tile-layout-def $(firstword $(wildcard $(TILE_LAYOUT)/6_final.def) $(TILE_LAYOUT)/3_place.def) --tile-def $(TARGETS_TILE_DEF) \
               --tile-chains $(CHAINS) \
               --sdc constraints/bpf_tile.sdc constraints/bpf_array.sdc \
               $(if $(TARGETS_TOP_DEF),--top-def $(TARGETS_TOP_DEF) --top-chains $(BUILD)/bpf_array/scan_chains.txt) \
               $(if $(TARGETS_TOP_CLOCK),--clock-figures $(TARGETS_TOP_CLOCK)) \
               $(if $(TARGETS_SLEW),--clock-slew $(TARGETS_SLEW))

targets-tile:
	python3 scripts/check_targets.py --ci $(TARGETS_ARGS) $(TARGETS_IR_FOUND)

targets:
	python3 scripts/check_targets.py $(TARGETS_ARGS) $(TARGETS_IR_ALL)

# The threshold check seen to fail: the tile's placed DEF with every RVT
# cell made SLVT must fail tile_slvt_pct.
TARGETS_BAD := $(BUILD)/scripts/targets_bad
targets-bad-input: $(TILE_LAYOUT)/3_place.def
	@mkdir -p $(TARGETS_BAD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $< > $(TARGETS_BAD)/all_slvt.def
	@python3 scripts/check_targets.py --ci --tile-layout-def $< --tile-def $(TARGETS_BAD)/all_slvt.def \
	  --tile-chains $(CHAINS) --sdc constraints/bpf_tile.sdc > $(TARGETS_BAD)/targets.txt; status=$$?; \
	grep tile_slvt_pct $(TARGETS_BAD)/targets.txt; \
	if [ $$status -ne 0 ] && grep -q '^tile_slvt_pct .* FAIL' $(TARGETS_BAD)/targets.txt; then \
	  echo "targets-bad-input: the check failed on an all-SLVT tile, as it must"; \
	else echo "targets-bad-input: the check did not fail on an all-SLVT tile"; exit 1; fi

# ----------------------------------------------------------------------
# Top grid drop estimate
# ----------------------------------------------------------------------

# An estimate, not a check: the top's M6 to M9 grid with each tile's
# current spread evenly over its M6 to M7 stitches, to set the grid's own
# share apart from sign-off's drop analysis. The second run draws each
# tile's current at the middle of its M6 straps, as sign-off does, for
# comparison with sign-off's figure.
IR_ESTIMATE_DEF ?= $(BUILD)/bpf_array/6_final.def
IR_ESTIMATE_ARGS = --def $(IR_ESTIMATE_DEF) --sources signoff/bpf_array.power.toml \
  --tile-report $(BUILD)/signoff/bpf_tile-$(LAYOUT_GRADE)/report.json \
  $(if $(wildcard $(ARRAY_SIGNOFF)/report.json),--top-report $(ARRAY_SIGNOFF)/report.json) \
  --tile-lef $(BUILD)/bpf_tile/views/bpf_tile.lef

ir-estimate-array:
	python3 scripts/ir_mesh.py $(IR_ESTIMATE_ARGS) --draw spread
	python3 scripts/ir_mesh.py $(IR_ESTIMATE_ARGS) --draw centre

# The same at floorplan, before the top is placed
ir-estimate-floorplan: $(BUILD)/bpf_array/2_floorplan.odb signoff/bpf_array.power.toml
	$(MAKE) ir-estimate-array IR_ESTIMATE_DEF=$(BUILD)/bpf_array/2_floorplan.def

# ----------------------------------------------------------------------
# Spine cuts and hop delay
# ----------------------------------------------------------------------

# Wires across each vertical cut of the spine by layer, in its own gcells
# and in the pin strips, from the router's guides, usage and capacity of a
# stage after global routing, with a map of each gcell's use.
# SPINE_DB may name another top's database after global routing, such as
# release 1.1's, built by make route-array on its own checkout.
SPINE_DB  ?= $(ARRAY_BUILD)/5_1_grt.odb
SPINE_OUT ?= $(ARRAY_BUILD)/reports/spine_cuts

spine-cuts: $(SPINE_DB) scripts/spine_cuts.tcl scripts/spine_cuts.py
	@mkdir -p $(dir $(SPINE_OUT)) $(ARRAY_LOGS)
	@export $(ARRAY_ENV) FLOW_SPINE_DB=$< FLOW_SPINE_OUT=$(SPINE_OUT).txt; \
	  $(call pnr_run,scripts/spine_cuts.tcl,$(ARRAY_LOGS)/spine_cuts.log) || { tail -20 $(ARRAY_LOGS)/spine_cuts.log; exit 1; }
	python3 scripts/spine_cuts.py $(SPINE_OUT).txt --report $(SPINE_OUT).rpt --map $(SPINE_OUT).ppm
	convert $(SPINE_OUT).ppm -scale 100%x300% $(SPINE_OUT).png

# Worst setup and hold of a top stage at SS and FF
SLACK_STAGE ?= 5_1_grt

corner-slack: PNR_THREADS = $(ARRAY_THREADS)
corner-slack: $(ARRAY_BUILD)/$(SLACK_STAGE).odb scripts/corner_slack.tcl
	@export $(ARRAY_ENV) FLOW_SLACK_STAGE=$(SLACK_STAGE); \
	  $(call pnr_run,scripts/corner_slack.tcl,$(ARRAY_LOGS)/corner_slack.log) || { tail -20 $(ARRAY_LOGS)/corner_slack.log; exit 1; }
	@cat $(ARRAY_BUILD)/reports/corner_slack_$(SLACK_STAGE).rpt

# Each hop's wire and repeater delay at SS, by layer, against the 250 ps
# that the tile's budgets leave for a hop's wire and the skew between
# tiles; it fails on a negative margin. hop-delay-routed reads the routed
# top with its extracted wires.
HOP_STAGE ?= 5_1_grt

hop-delay: PNR_THREADS = $(ARRAY_THREADS)
hop-delay: $(ARRAY_BUILD)/$(HOP_STAGE).odb scripts/hop_delay.tcl
	@export $(ARRAY_ENV) FLOW_HOP_STAGE=$(HOP_STAGE); \
	  $(call pnr_run,scripts/hop_delay.tcl,$(ARRAY_LOGS)/hop_delay.log) || { tail -20 $(ARRAY_LOGS)/hop_delay.log; exit 1; }
	@cat $(ARRAY_BUILD)/reports/hop_delay_$(HOP_STAGE).rpt

hop-delay-routed:
	$(MAKE) hop-delay HOP_STAGE=6_final

# ----------------------------------------------------------------------
# Tile's port slacks at each grade
# ----------------------------------------------------------------------

# Worst setup of each class of the routed tile's paths (registers, in_,
# cfg_, rst_n, out_) at each grade's period; fails on a negative slack.
define tile_port_slack
.PHONY: tile-port-slack-$(1)
tile-port-slack-$(1): $(TILE_LAYOUT)/6_final.odb scripts/tile_port_slack.tcl
	@mkdir -p $(TILE_LAYOUT)/reports
	@export $(TILE_ENV) CLK_PERIOD_PS=$(PERIOD_$(1)) FLOW_PORT_STAGE=6_final \
	  FLOW_PORT_REPORT=$(TILE_LAYOUT)/reports/port_slack_$(1).rpt; \
	  $$(call pnr_run,scripts/tile_port_slack.tcl,$(TILE_LOGS)/port_slack_$(1).log); status=$$$$?; \
	  cat $(TILE_LAYOUT)/reports/port_slack_$(1).rpt 2>/dev/null || tail -5 $(TILE_LOGS)/port_slack_$(1).log; exit $$$$status
endef

$(foreach grade,$(GRADES),$(eval $(call tile_port_slack,$(grade))))

tile-port-slack: $(foreach grade,$(GRADES),tile-port-slack-$(grade))

# ----------------------------------------------------------------------
# Clock arrival at the tiles
# ----------------------------------------------------------------------

# The top's clock arrival at each tile's clock pin and their spread, a
# figure only
tile-clock: $(BUILD)/bpf_array/6_final.odb
	@export $(ARRAY_ENV); $(call pnr_run,scripts/tile_clock_arrival.tcl,$(ARRAY_LOGS)/tile_clock_arrival.log) \
	  || { tail -20 $(ARRAY_LOGS)/tile_clock_arrival.log; exit 1; }
	@cat $(ARRAY_BUILD)/reports/tile_clock_arrival.txt

# ----------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------

# Each rail's drop at every cell, and at each tile's one node in the top,
# from each level's sign-off, drawn white at the level's share of 0.7 V
# (0.3% in the tile, 2.1% in the top)
doc/images/bpf_array_drop_%.png: $(BUILD)/signoff/bpf_array-$(LAYOUT_GRADE)/report.json scripts/ir_map.py
	python3 scripts/ir_map.py $(BUILD)/signoff/bpf_array-$(LAYOUT_GRADE)/ir/$(shell echo $* | tr a-z A-Z).voltage.csv $@ \
	  --supply $(if $(filter vdd,$*),0.7,0) --def $(BUILD)/bpf_array/6_final.def --scale-mv 14.7

doc/images/bpf_tile_drop_%.png: $(BUILD)/signoff/bpf_tile-$(LAYOUT_GRADE)/report.json scripts/ir_map.py
	python3 scripts/ir_map.py $(BUILD)/signoff/bpf_tile-$(LAYOUT_GRADE)/ir/$(shell echo $* | tr a-z A-Z).voltage.csv $@ \
	  --supply $(if $(filter vdd,$*),0.7,0) --def $(BUILD)/bpf_tile/6_final.def --scale-mv 2.1 --um-per-pixel 0.25

ir-maps: $(foreach level,tile array,$(foreach rail,vdd vss,doc/images/bpf_$(level)_drop_$(rail).png))

# ----------------------------------------------------------------------
# Pin edge pictures
# ----------------------------------------------------------------------

# The tile's north pin edge at 96 to 101 um, alone and where it meets the
# top in tile 1
PYTHON_EXE  ?= python3
EDGE_PROPS  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
EDGE_TILE   := 96.0 57.8 101.0 60.2
EDGE_TOP    := 315.024 62.12 320.024 64.52

define edge_picture
	$(PYTHON_EXE) scripts/edge_picture.py $(1) $(2) --props $(EDGE_PROPS) --area $(3)
	convert $(2) -colors 32 PNG8:$(2)
endef

doc/images/bpf_tile_pin_edge.png: $(BUILD)/bpf_tile/6_final.gds scripts/edge_picture.py
	$(call edge_picture,$<,$@,$(EDGE_TILE))

doc/images/bpf_array_pin_edge.png: $(BUILD)/bpf_array/6_final.gds scripts/edge_picture.py
	$(call edge_picture,$<,$@,$(EDGE_TOP))

picture-pin-edge: doc/images/bpf_tile_pin_edge.png doc/images/bpf_array_pin_edge.png

# ----------------------------------------------------------------------
# Directed test cases of both benches
# ----------------------------------------------------------------------

.PHONY: cases
cases:
	python3 scripts/make_cases.py --out tests/cases

# The committed cases must be what the script writes.
.PHONY: cases-check
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	@python3 scripts/make_cases.py --out $(BUILD)/cases > /dev/null
	@diff -r -x simulator tests/cases $(BUILD)/cases > $(BUILD)/cases.diff \
	  || { head -20 $(BUILD)/cases.diff; echo "tests/cases differs from scripts/make_cases.py: run make cases"; exit 1; }
	@echo "cases-check: tests/cases matches its generator"
