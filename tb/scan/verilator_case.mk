# ======================================================================
# verilator_case.mk: clock gate enable case in both simulators
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow

GATE_CASE_WORK     := $(BUILD)/gate_enable_case
GATE_CASE_TOP      := gate_enable_shoot_through_tb
GATE_CASE_FILES    ?= tests/cases/simulator/gate_enable_shoot_through.v tests/cases/simulator/gate_enable_shoot_through_tb.sv
GATE_CASE_CELLS    ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                        asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
GATE_CASE_VL_CELLS ?= $(GATE_CASE_CELLS)

.PHONY: gate-enable-case

# A simulator passes only with exit code 0 and a CASE PASS line.
gate-enable-case:
	@rm -rf $(GATE_CASE_WORK) && mkdir -p $(GATE_CASE_WORK)
	@failed=0; \
	$(SIM) $(SIM_THREADS) $(SIM_GATES) $(addprefix -v ,$(GATE_CASE_CELLS)) $(GATE_CASE_FILES) \
	  $(SIM_TOP) $(GATE_CASE_TOP) > $(GATE_CASE_WORK)/event.log 2>&1; \
	status=$$?; verdict=$$(grep -h "^CASE" $(GATE_CASE_WORK)/event.log); \
	[[ $$status -eq 0 && "$$verdict" == "CASE PASS"* ]] || failed=$$((failed + 1)); \
	printf '%-17s %s (exit %d)\n' "event simulator" "$${verdict:-no verdict}" $$status; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module $(GATE_CASE_TOP) \
	  --Mdir $(GATE_CASE_WORK)/verilator -o case $(addprefix -v ,$(GATE_CASE_VL_CELLS)) $(GATE_CASE_FILES) \
	  > $(GATE_CASE_WORK)/verilator_build.log 2>&1 \
	  && $(GATE_CASE_WORK)/verilator/case > $(GATE_CASE_WORK)/verilator.log 2>&1; \
	status=$$?; verdict=$$(grep -sh "^CASE" $(GATE_CASE_WORK)/verilator.log); \
	[[ $$status -eq 0 && "$$verdict" == "CASE PASS"* ]] || failed=$$((failed + 1)); \
	printf '%-17s %s (exit %d)\n' "Verilator" "$${verdict:-no verdict}" $$status; \
	echo "gate-enable-case: $$failed of 2 simulators failed"; \
	exit $$(( failed > 0 ))
