# ======================================================================
# handoff_sdc.mk: hand-off SDC copies and their check
# ======================================================================

# Each level's SDC reads its mode and grade from the environment and takes
# its port budgets' reference from sign-off's own Tcl procedures, so it cannot
# be handed over as it stands. Each copy is instead what sign-off's timer
# held after reading it, in one mode and corner of one grade's run, on the
# routed layout with the tree built: plain SDC, whose port delays name the
# register clock pin that sign-off chose at that corner. A copy is written
# for each level, grade, mode and corner, and only from a sign-off run that
# read the layout and SDC being handed over.

HANDOFF_SDC_LOGS  := $(BUILD)/handoff_sdc
HANDOFF_CORNERS   := ss tt ff
HANDOFF_UNIT_LINES := tools/sdc_unit_lines.txt
HANDOFF_SDC_TIMER  := scripts/handoff_sdc.tcl scripts/handoff_sdc.py $(HANDOFF_UNIT_LINES)

# Sign-off's folder of each corner
HANDOFF_SIGNOFF_CORNER_ss := SS
HANDOFF_SIGNOFF_CORNER_tt := TT
HANDOFF_SIGNOFF_CORNER_ff := FF

# The kit's libraries of a corner, every flavour, each family by its
# release; the kit's FF SIMPLE file is a link to a later release that
# stands beside it, so a glob would read it twice.
HANDOFF_FAMILIES := AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120
handoff_kit_libs = $(foreach family,$(HANDOFF_FAMILIES),$(foreach vt,R L SL,\
  $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(family)))_$(vt)VT_$(1)_nldm_$(word 2,$(subst _, ,$(family))).lib \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(family)))_$(vt)VT_$(1)_nldm_$(word 2,$(subst _, ,$(family))).lib.gz))))

# Views that a copy is written against: netlist and the tile's Liberty
handoff_netlist_bpf_tile  = $(BUILD)/bpf_tile/views/bpf_tile.v
handoff_netlist_bpf_array = $(BUILD)/bpf_array/views/bpf_array.v
handoff_libs_bpf_tile     = $(call handoff_kit_libs,$(HANDOFF_SIGNOFF_CORNER_$(1)))
handoff_libs_bpf_array    = $(call handoff_kit_libs,$(HANDOFF_SIGNOFF_CORNER_$(1))) $(BUILD)/bpf_tile/views/bpf_tile_$(1).lib

# The layout that sign-off must have read
handoff_layout_bpf_tile  = $(BUILD)/bpf_tile/6_final.def
handoff_layout_bpf_array = $(BUILD)/bpf_array/6_final.def

# handoff_sdc_write LEVEL RUN MODE CORNER NETLIST LAYOUT OUT: the copy OUT
# of sign-off run folder RUN's reading of MODE at CORNER, on NETLIST,
# once the run's record shows that it read LAYOUT and the level's SDC
define handoff_sdc_write
	@mkdir -p $(dir $(7)) $(HANDOFF_SDC_LOGS)
	@echo "hand-off SDC: $(7) from $(2), $(3) at $(HANDOFF_SIGNOFF_CORNER_$(4))"
	@python3 scripts/handoff_sdc.py --unit-lines $(HANDOFF_UNIT_LINES) verify --report $(2)/report.json --file $(6) --file constraints/$(1).sdc
	@test -f $(2)/timing/$(3)/$(HANDOFF_SIGNOFF_CORNER_$(4))/effective.sdc || \
	  { echo "sign-off run $(2) holds no reading of mode $(3) at $(HANDOFF_SIGNOFF_CORNER_$(4))"; exit 1; }
	@export HANDOFF_LIBS="$(call handoff_libs_$(1),$(4))" HANDOFF_NETLIST=$(5) HANDOFF_TOP=$(1) \
	  HANDOFF_IN=$(2)/timing/$(3)/$(HANDOFF_SIGNOFF_CORNER_$(4))/effective.sdc HANDOFF_IN_UNIT=ns \
	  HANDOFF_OUT=$(HANDOFF_SDC_LOGS)/$(notdir $(basename $(7))).body.sdc HANDOFF_OUT_UNIT=lib; \
	  $(call pnr_run,scripts/handoff_sdc.tcl,$(HANDOFF_SDC_LOGS)/$(notdir $(basename $(7))).write.log) || \
	  { tail -5 $(HANDOFF_SDC_LOGS)/$(notdir $(basename $(7))).write.log; exit 1; }
	@python3 scripts/handoff_sdc.py --unit-lines $(HANDOFF_UNIT_LINES) compose --body $(HANDOFF_SDC_LOGS)/$(notdir $(basename $(7))).body.sdc \
	  --log $(HANDOFF_SDC_LOGS)/$(notdir $(basename $(7))).write.log --out $(7) --level $(1) \
	  --mode $(3) --corner $(HANDOFF_SIGNOFF_CORNER_$(4)) --run $(notdir $(2))
endef

# handoff_sdc_rule LEVEL GRADE MODE CORNER
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3)_$(4).sdc: $(BUILD)/signoff/$(1)-$(2)/report.json $(HANDOFF_SDC_TIMER) \
    $(handoff_netlist_$(1)) $(call handoff_libs_$(1),$(4))
	$$(call handoff_sdc_write,$(1),$(BUILD)/signoff/$(1)-$(2),$(3),$(4),$(handoff_netlist_$(1)),$(handoff_layout_$(1)),$$@)
endef

HANDOFF_SDC := $(foreach level,bpf_tile bpf_array,$(foreach grade,$(GRADES),$(foreach mode,func shift,\
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(grade)_$(mode)_$(corner).sdc))))

$(foreach level,bpf_tile bpf_array,$(foreach grade,$(GRADES),$(foreach mode,func shift,\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(grade),$(mode),$(corner)))))))

# A copy needs the grade's sign-off run, which make does not start here
$(BUILD)/signoff/%/report.json:
	@echo "no sign-off run $*: make signoff (or make release) runs it before the hand-off"; exit 1

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# handoff-sdc-check reads every copy in the hand-off folder in a fresh
# timer session, with the hand-off netlist and the corner's Liberty views
# alone, the environment emptied and every command that reaches a file or
# another program refused, writes back what it read, and compares that,
# statement by statement, with sign-off's reading. make handoff runs it.
.PHONY: handoff-sdc-check handoff-sdc-check-one

HANDOFF_CHECK_REPORT := $(HANDOFF_SDC_LOGS)/check.txt

handoff-sdc-check:
	@mkdir -p $(HANDOFF_SDC_LOGS)
	@rm -f $(HANDOFF_CHECK_REPORT)
	@failed=0; count=0; \
	for copy in $(HANDOFF_SDC); do \
	  name=$$(basename $$copy .sdc); level=$${name%%_g*}; rest=$${name#$${level}_}; \
	  grade=$${rest%%_*}; rest=$${rest#*_}; mode=$${rest%%_*}; corner=$${rest#*_}; \
	  $(MAKE) --no-print-directory handoff-sdc-check-one CHECK_COPY=$$copy CHECK_LEVEL=$$level CHECK_GRADE=$$grade \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner >> $(HANDOFF_CHECK_REPORT) 2>&1 || failed=$$((failed + 1)); \
	  count=$$((count + 1)); \
	done; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK_REPORT); \
	passed=$$(grep -c '^PASS' $(HANDOFF_CHECK_REPORT)); \
	echo "hand-off SDC: $$passed of $$count copies read alone and equal to sign-off's reading"; \
	test $$failed -eq 0 -a $$passed -eq $$count -a $$count -eq $(words $(HANDOFF_SDC))

# One copy: CHECK_COPY, CHECK_LEVEL, CHECK_GRADE, CHECK_MODE and
# CHECK_CORNER (ss, tt or ff). CHECK_READ names sign-off's reading to
# compare with, by default that of the grade's run in build/signoff;
# CHECK_NETLIST and CHECK_TILE_LIB default to the hand-off folder's.
CHECK_READ     ?= $(BUILD)/signoff/$(CHECK_LEVEL)-$(CHECK_GRADE)/timing/$(CHECK_MODE)/$(HANDOFF_SIGNOFF_CORNER_$(CHECK_CORNER))/effective.sdc
CHECK_NETLIST  ?= $(HANDOFF)/$(CHECK_LEVEL)/$(CHECK_LEVEL).v
CHECK_TILE_LIB ?= $(HANDOFF)/bpf_tile/bpf_tile_$(CHECK_CORNER).lib
CHECK_LIBS = $(call handoff_kit_libs,$(HANDOFF_SIGNOFF_CORNER_$(CHECK_CORNER))) $(if $(filter bpf_array,$(CHECK_LEVEL)),$(CHECK_TILE_LIB))
CHECK_STEM = $(HANDOFF_SDC_LOGS)/check_$(notdir $(basename $(CHECK_COPY)))_$(CHECK_CORNER)

handoff-sdc-check-one:
	@test -n "$(CHECK_COPY)" -a -n "$(CHECK_LEVEL)" -a -n "$(CHECK_MODE)" -a -n "$(HANDOFF_SIGNOFF_CORNER_$(CHECK_CORNER))" || \
	  { echo "FAIL handoff-sdc-check-one: name CHECK_COPY, CHECK_LEVEL, CHECK_GRADE, CHECK_MODE and CHECK_CORNER"; exit 1; }
	@mkdir -p $(HANDOFF_SDC_LOGS)
	@rm -f $(CHECK_STEM).sdc
	@env -u SIGNOFF_MODE -u CLK_PERIOD_PS HANDOFF_LIBS="$(CHECK_LIBS)" HANDOFF_NETLIST=$(CHECK_NETLIST) \
	  HANDOFF_TOP=$(CHECK_LEVEL) HANDOFF_IN=$(CHECK_COPY) HANDOFF_IN_UNIT=lib HANDOFF_LOCKED=1 \
	  HANDOFF_OUT=$(CHECK_STEM).sdc HANDOFF_OUT_UNIT=ns \
	  $(call pnr_run,scripts/handoff_sdc.tcl,$(CHECK_STEM).log) || \
	  { echo "FAIL $(notdir $(CHECK_COPY)) at $(CHECK_CORNER): the copy does not load alone:"; \
	    grep -E 'handoff_sdc.tcl|Error' $(CHECK_STEM).log | tail -3 | sed 's/^/  /'; exit 1; }
	@python3 scripts/handoff_sdc.py --unit-lines $(HANDOFF_UNIT_LINES) compare --handoff $(CHECK_STEM).sdc --signoff $(CHECK_READ) \
	  --name "$(notdir $(CHECK_COPY)) at $(CHECK_CORNER)"

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# CI has no routed layout, so it writes the copies of the placed tile from
# its early sign-off run at the layout's grade (ideal clocks: no reference
# pin), reads each back alone and compares it, and then gives the check a
# copy made the old way, the level's SDC behind two environment lines,
# which it must refuse.
HANDOFF_CI     := $(BUILD)/handoff_sdc_ci
HANDOFF_CI_RUN  = $(CI_OUT)/bpf_tile-$(LAYOUT_GRADE).early
HANDOFF_CI_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_CI)/bpf_tile_$(LAYOUT_GRADE)_$(mode)_$(corner).sdc))

define handoff_ci_rule
$(HANDOFF_CI)/bpf_tile_$(LAYOUT_GRADE)_$(1)_$(2).sdc: $(HANDOFF_SDC_TIMER) $(call handoff_libs_bpf_tile,$(2)) FORCE
	$$(call handoff_sdc_write,bpf_tile,$$(HANDOFF_CI_RUN),$(1),$(2),$(BUILD)/bpf_tile/3_place.v,$(BUILD)/bpf_tile/3_place.def,$$@)
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_ci_rule,$(mode),$(corner)))))

.PHONY: handoff-sdc-ci
handoff-sdc-ci: ci-early
	@rm -f $(HANDOFF_CI_SDC)
	$(MAKE) --no-print-directory $(HANDOFF_CI_SDC) HANDOFF_SDC_LOGS=$(HANDOFF_CI)/logs
	@failed=0; for copy in $(HANDOFF_CI_SDC); do \
	  name=$$(basename $$copy .sdc); rest=$${name#bpf_tile_*_}; mode=$${rest%%_*}; corner=$${rest#*_}; \
	  $(MAKE) --no-print-directory handoff-sdc-check-one CHECK_COPY=$$copy CHECK_LEVEL=bpf_tile CHECK_GRADE=$(LAYOUT_GRADE) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$(BUILD)/bpf_tile/3_place.v HANDOFF_SDC_LOGS=$(HANDOFF_CI)/logs \
	    CHECK_READ=$(HANDOFF_CI_RUN)/timing/$$mode/$$(echo $$corner | tr a-z A-Z)/effective.sdc || failed=1; \
	done; test $$failed -eq 0
	@printf '# old-style copy\nset ::env(SIGNOFF_MODE) func\nset ::env(CLK_PERIOD_PS) %s\n' $(PERIOD_$(LAYOUT_GRADE)) \
	  > $(HANDOFF_CI)/old_style.sdc
	@cat constraints/bpf_tile.sdc >> $(HANDOFF_CI)/old_style.sdc
	@if $(MAKE) --no-print-directory handoff-sdc-check-one CHECK_COPY=$(HANDOFF_CI)/old_style.sdc CHECK_LEVEL=bpf_tile \
	    CHECK_GRADE=$(LAYOUT_GRADE) CHECK_MODE=func CHECK_CORNER=ss CHECK_NETLIST=$(BUILD)/bpf_tile/3_place.v HANDOFF_SDC_LOGS=$(HANDOFF_CI)/logs \
	    CHECK_READ=$(HANDOFF_CI_RUN)/timing/func/SS/effective.sdc > $(HANDOFF_CI)/old_style.txt 2>&1; then \
	  cat $(HANDOFF_CI)/old_style.txt; echo "FAIL hand-off SDC check: it passed a copy that sources a file"; exit 1; \
	elif grep -q "does not load alone" $(HANDOFF_CI)/old_style.txt; then \
	  echo "PASS hand-off SDC check: refused the old-style copy:"; grep "refused" $(HANDOFF_CI)/old_style.txt | head -1; \
	else \
	  cat $(HANDOFF_CI)/old_style.txt; echo "FAIL hand-off SDC check: the old-style copy failed for another reason"; exit 1; \
	fi
	@sed '0,/^set_input_delay /s/^set_input_delay \([0-9]*\)\./set_input_delay 1\1./' \
	  $(HANDOFF_CI)/bpf_tile_$(LAYOUT_GRADE)_func_ss.sdc > $(HANDOFF_CI)/one_delay_changed.sdc
	@! cmp -s $(HANDOFF_CI)/one_delay_changed.sdc $(HANDOFF_CI)/bpf_tile_$(LAYOUT_GRADE)_func_ss.sdc || \
	  { echo "FAIL hand-off SDC check: no input delay to change in the CI copy"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-sdc-check-one CHECK_COPY=$(HANDOFF_CI)/one_delay_changed.sdc CHECK_LEVEL=bpf_tile \
	    CHECK_GRADE=$(LAYOUT_GRADE) CHECK_MODE=func CHECK_CORNER=ss CHECK_NETLIST=$(BUILD)/bpf_tile/3_place.v HANDOFF_SDC_LOGS=$(HANDOFF_CI)/logs \
	    CHECK_READ=$(HANDOFF_CI_RUN)/timing/func/SS/effective.sdc > $(HANDOFF_CI)/one_delay_changed.txt 2>&1; then \
	  cat $(HANDOFF_CI)/one_delay_changed.txt; echo "FAIL hand-off SDC check: it passed a copy with one input delay changed"; exit 1; \
	elif grep -q "differs from sign-off's reading" $(HANDOFF_CI)/one_delay_changed.txt; then \
	  echo "PASS hand-off SDC check: found the one input delay changed:"; grep "copy holds" $(HANDOFF_CI)/one_delay_changed.txt | head -1; \
	else \
	  cat $(HANDOFF_CI)/one_delay_changed.txt; echo "FAIL hand-off SDC check: the changed copy failed for another reason"; exit 1; \
	fi
