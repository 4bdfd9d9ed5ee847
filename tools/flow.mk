# Tool bindings of the flow. The Makefile names only the variables below.

# SYNTHESIS
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# The slow corner of every Vt; the first file sets the units.
SYNTH_STD_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

define run_synthesis
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_INCLUDES="$(abspath $(RTL_INCLUDES))" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(SYNTH_STD_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_OUT=$(abspath $(SYNTH_BUILD)) \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_BUILD)/synth.log 2>&1
endef

# PLACE AND ROUTE
# The ORFS scripts run on this executable in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr

# The clock tree step measures the root pad on estimates that foretell
# extraction, which laypnr makes from the platform's rules.
ESTIMATES_SCRIPT := tools/extraction_estimates.tcl
export EXTRACTION_ESTIMATES_TCL := $(abspath $(ESTIMATES_SCRIPT))

# EQUIVALENCE
EQ_EXE ?= eqcheck

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQ_DIR = $(if $(realpath $(FLOW_BUILD)),$(realpath $(FLOW_BUILD))/equivalence,$(error $(FLOW_BUILD) does not exist yet))
EQ_LIBS = $(SYNTH_STD_LIBS) $(MACRO_LIBS)

define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDES),-I $(abspath $(dir))) $(foreach name,$(RTL_DEFINES),-D $(name)) --remove-port scan_out \
	  --findings $(EQ_DIR)/reference/findings.txt -o $(EQ_DIR)/reference/$(TOP).v \
	  $(abspath $(RTL_FILES)) > $(EQ_DIR)/reference.log 2>&1
	python3 flow/drop_output.py $(1) $(EQ_DIR)/netlist/$(TOP).v --port scan_out
	cp -r $(SYNTH_BUILD)/stages $(EQ_DIR)/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']" \
	  "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/reference/findings.txt; then echo dont_care; else echo free; fi)" \
	  "unset_registers: chosen_after_reset" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ctrl_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0, ctrl_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1500" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml
endef
comma := ,
