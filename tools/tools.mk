# Tools of the flow, their options and the equivalence job. Every other file
# speaks of synthesis, the router, the simulator and the equivalence checker.

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout: one Tcl script a stage, with the threads set in flow/setup.tcl
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is held
# off, and the chain outputs leave both sides. With two clocks the pulse rule is
# off, so glitches and crossings stay unchecked here.
EQ_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach flavour,R L SL,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128,$(EQ_LIB_DIR)/$(macro).lib)

equivalence: $(FLOW)/4_place.v $(BUILD)/synth/corsica_ldpc.v $(DESIGN_RTL) tools/tools.mk tools/strip_scan_outputs.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top corsica_ldpc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(DESIGN_RTL)
	python3 tools/strip_scan_outputs.py $(FLOW)/4_place.v $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: corsica_ldpc" \
		"verilog_design2_top: corsica_ldpc" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, det_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 8" \
		"budget_wall_s: 1800" \
		"report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,
