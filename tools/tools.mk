# ======================================================================
# tools.mk: synthesis and equivalence recipes
# ======================================================================

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_THREADS ?= 4
SYNTH_VT      ?= R L

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS    := $(foreach vt,$(SYNTH_VT),\
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

# The layout's repair may swap cells to SLVT, so the equivalence checker
# reads every flavour's cells.
EQUIV_VT   := R L SL
EQUIV_LIBS := $(foreach vt,$(EQUIV_VT),\
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

RTL_FILES ?= rtl/bpf_pkg.sv $(filter-out rtl/bpf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-tile synth-array synth-trial equiv-tile FORCE

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# synth_level TOP RESULT_DIR SOURCES BLACKBOXES
# The stamp holds the hashes of every input and setting, and is rewritten
# only when one of them changes, so make resynthesizes only then.
define synth_level
$(2)/synth.stamp: $(3) FORCE
	@mkdir -p $(2)
	@{ sha256sum $(3) constraints/$(1).sdc tools/synth.tcl; \
	   echo "vt $(SYNTH_VT) blackbox $(4) clock period $(CLK_PERIOD_PS) ps"; } > $(2)/synth.stamp.new
	@cmp -s $(2)/synth.stamp.new $(2)/synth.stamp || mv $(2)/synth.stamp.new $(2)/synth.stamp
	@rm -f $(2)/synth.stamp.new

$(2)/1_synth.v: $(2)/synth.stamp
	rm -rf $(2)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOX="$(4)" \
	  gatesyn tools/synth.tcl $(1) $(2) $(3) 2> $(2)/synth.log || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
	@cat $(2)/synth_summary.txt

$(2)/1_synth.sdc: $(2)/1_synth.v ;
endef

$(eval $(call synth_level,bpf_tile,$(BUILD)/bpf_tile,$(RTL_FILES),))
$(eval $(call synth_level,bpf_array,$(BUILD)/bpf_array,$(RTL_FILES),bpf_tile))

synth-tile: $(BUILD)/bpf_tile/1_synth.v
synth-array: $(BUILD)/bpf_array/1_synth.v

# Trial of the tile at another ALU_STAGES, on an edited copy of the package
ALU_STAGES ?= 2
TRIAL_DIR  := $(BUILD)/synth/alu_stages_$(ALU_STAGES)

$(TRIAL_DIR)/bpf_pkg.sv: rtl/bpf_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int ALU_STAGES *= *)[0-9]+;/\1$(ALU_STAGES);/' $< > $@
	grep -q "ALU_STAGES *= *$(ALU_STAGES);" $@

$(eval $(call synth_level,bpf_tile,$(TRIAL_DIR),$(TRIAL_DIR)/bpf_pkg.sv $(filter-out rtl/bpf_pkg.sv,$(RTL_FILES)),))

synth-trial: $(TRIAL_DIR)/1_synth.v

# ----------------------------------------------------------------------
# Equivalence of the tile netlist with its RTL
# ----------------------------------------------------------------------

# The checker refuses a path through a link (build/ is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
EQCHECK_TILE    := $(BUILD)/bpf_tile/eqcheck
EQUIV_NETLIST ?= $(BUILD)/bpf_tile/1_synth.v
EQCHECK_BUDGET  ?= 3600

equiv-tile: $(EQUIV_NETLIST) $(BUILD)/bpf_tile/1_synth.v
	rm -rf $(EQCHECK_TILE)
	mkdir -p $(EQCHECK_TILE)/in
	gatesyn ref --top bpf_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_TILE)/in/ref.found -o $(EQCHECK_TILE)/in/ref.v $(RTL_FILES) 2> $(EQCHECK_TILE)/ref.log
	tclsh tools/eqcheck/drop_ports.tcl $(EQUIV_NETLIST) $(EQCHECK_TILE)/in/net.v scan_out
	cp -r $(BUILD)/bpf_tile/stages $(EQCHECK_TILE)/in/stages
	tclsh tools/eqcheck/write_job.tcl $(EQCHECK_TILE) bpf_tile clk $(SYNTH_THREADS) $(EQCHECK_BUDGET) $(EQUIV_LIBS)
	cd $$(realpath $(EQCHECK_TILE)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
