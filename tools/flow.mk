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
	SYNTH_LIBS="$(SYNTH_STD_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_OUT=$(abspath $(FLOW_BUILD)/synth) \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/synth/synth.log 2>&1
endef

# PLACE AND ROUTE
# The ORFS scripts run on this executable in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr

# EQUIVALENCE
EQ_EXE ?= eqcheck
