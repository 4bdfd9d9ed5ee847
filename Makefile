TOP       := witherite_psm
NUM_CORES ?= 8

# LAYOUT REVISIONS
# C is the block at the requirements' outline and D the compact derivative of
# the same RTL, in an outline 15% smaller with the same pins. E is derivative
# 1P, the single-port memory set in revision C's outline and pins.
# LAYOUT_REVISION picks the one that the flow, check and hand-off targets
# work on; each has its own build folder and settings file.
REVISIONS       := C D E
LAYOUT_REVISION ?= C
ifeq ($(filter $(LAYOUT_REVISION),$(REVISIONS)),)
$(error LAYOUT_REVISION is $(LAYOUT_REVISION), and must be one of $(REVISIONS))
endif
export LAYOUT_REVISION
revision_name = $(subst C,c,$(subst D,d,$(subst E,e,$(1))))
REVISION_BUILD.C := build/flow
REVISION_BUILD.D := build/flow_d
REVISION_BUILD.E := build/flow_e
REVISION_SETTINGS = flow/revision_$(call revision_name,$(LAYOUT_REVISION)).mk

# MEMORY SETS
# MEMORY_SET picks the RTL, the macros with their views and models, the
# synthesis folder and the design files. Revisions C and D take the two-port
# set and share one synthesis; revision E takes the single-port set (1p).
MEMORY_SETS        := two-port 1p
MEMORY_SET.C       := two-port
MEMORY_SET.D       := two-port
MEMORY_SET.E       := 1p
MEMORY_SET         ?= $(MEMORY_SET.$(LAYOUT_REVISION))
ifneq ($(MEMORY_SET),$(MEMORY_SET.$(LAYOUT_REVISION)))
$(error revision $(LAYOUT_REVISION) takes the $(MEMORY_SET.$(LAYOUT_REVISION)) memory set, not $(MEMORY_SET))
endif
DESIGN_FILE.two-port := design.json
DESIGN_FILE.1p       := designs/$(TOP)_1p.json
SYNTH_BUILD.two-port := build/flow/synth
SYNTH_BUILD.1p       := build/flow_e/synth
DESIGN_FILE := $(DESIGN_FILE.$(MEMORY_SET))
design_key   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)") or []))')

FLOW_BUILD  := $(REVISION_BUILD.$(LAYOUT_REVISION))
SYNTH_BUILD := $(SYNTH_BUILD.$(MEMORY_SET))
STAGE_DIR   = $(FLOW_BUILD)/$(1)
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff

include tools/flow.mk

# PERIOD
# The layout is built at the faster grade's period of clk, in ps, from
# synthesis on; the constraints read it from CLK_PERIOD_PS. Each grade's
# sign-off and own checks set the variable again to their own period.
LAYOUT_PERIOD_PS := 800
export CLK_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)

# DESIGN
RTL_FILES    ?= $(call design_key,files)
RTL_INCLUDES ?= $(call design_key,inc)
RTL_DEFINES  ?= $(call design_key,defines)
FLOW_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc

MACROS      := $(call design_key,macros)
MACRO_LIBS   = $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS   = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_MODELS = $(foreach macro,$(MACROS),sim/$(macro).sv)

# Synthesis maps flops to DFFHQN only, whose scan twin is SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ORFS
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/$(TOP)/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/$(TOP)/base
ORFS_LOGS    = $(FLOW_BUILD)/orfs/logs/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  MACRO_NAMES="$(MACROS)"

STAGE = python3 flow/stage.py --stamps $(FLOW_BUILD)/stamps
SYNTH_STAGE = python3 flow/stage.py --stamps $(dir $(SYNTH_BUILD))stamps
FLOW_SETTINGS = flow/config.mk $(REVISION_SETTINGS) flow/write_def.tcl flow/report_timing.tcl \
  --values "$(LAYOUT_DONT_USE)" $(PNR_EXE) $(CLK_PERIOD_PS) "$(MACROS)"
# The stages from the clock tree on also take the tree's settings.
TREE_SETTINGS = flow/clock_tree.mk $(FLOW_SETTINGS)

# Writes a stage's database and DEF into its own folder from an ORFS result.
define export_stage
	mkdir -p $(call STAGE_DIR,$(2))
	cp $(ORFS_RESULTS)/$(1) $(call STAGE_DIR,$(2))/$(TOP).odb
	STAGE_ODB=$(abspath $(call STAGE_DIR,$(2)))/$(TOP).odb \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_$(2) > /dev/null
endef

# Times a placed stage at the slow corner and adds a row to the stage table.
define report_stage
	STAGE_NAME=$(1) STAGE_ODB=$(abspath $(call STAGE_DIR,$(1)))/$(TOP).odb \
	  STAGE_SDC=$(abspath $(ORFS_RESULTS))/$(or $(2),2_floorplan.sdc) \
	  TIMING_TABLE=$(abspath $(FLOW_BUILD))/timing.csv \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(1) > /dev/null
endef

# Each stage runs again only when the content of its inputs has changed.
# The public target checks the stamp; its do- twin does the work.
.PHONY: synth floorplan scan-insert global-place spares scan-stitch resize place cts route eco final flow-clean

synth:
	$(SYNTH_STAGE) synth --inputs $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) flow/cell_counts.py \
	  --values "$(SYNTH_DONT_USE)" "$(SYNTH_STD_LIBS)" $(SYNTH_EXE) $(CLK_PERIOD_PS) $(RTL_DEFINES) "$(MACROS)" --outputs $(SYNTH_BUILD)/$(TOP).v -- $(MAKE) do-synth

floorplan: synth
	$(STAGE) floorplan --inputs $(SYNTH_BUILD)/$(TOP).v $(SYNTH_BUILD)/$(TOP).sdc \
	  flow/outline.tcl flow/pins.tcl flow/pins_release.tcl flow/keepout.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
	  $(FLOW_SETTINGS) --outputs $(FLOW_BUILD)/floorplan/$(TOP).def -- $(MAKE) do-floorplan

scan-insert: floorplan
	$(STAGE) scan-insert --inputs $(FLOW_BUILD)/floorplan/$(TOP).odb flow/scan_insert.tcl $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/scan_insert/$(TOP).def -- $(MAKE) do-scan-insert

global-place: scan-insert
	$(STAGE) global-place --inputs $(FLOW_BUILD)/scan_insert/$(TOP).odb $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/global_place/$(TOP).def -- $(MAKE) do-global-place

spares: global-place
	$(STAGE) spares --inputs $(FLOW_BUILD)/global_place/$(TOP).odb flow/spares.tcl $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/spares/$(TOP).def -- $(MAKE) do-spares

scan-stitch: spares
	$(STAGE) scan-stitch --inputs $(FLOW_BUILD)/spares/$(TOP).odb flow/scan_stitch.tcl $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/scan_stitch/$(TOP).def -- $(MAKE) do-scan-stitch

resize: scan-stitch
	$(STAGE) resize --inputs $(FLOW_BUILD)/scan_stitch/$(TOP).odb flow/repair_setup.tcl flow/test_nets.tcl $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/resize/$(TOP).def -- $(MAKE) do-resize

place: resize
	$(STAGE) place --inputs $(FLOW_BUILD)/resize/$(TOP).odb $(FLOW_SETTINGS) \
	  --outputs $(FLOW_BUILD)/place/$(TOP).def -- $(MAKE) do-place

# SYNTHESIS
do-synth:
	mkdir -p $(SYNTH_BUILD)
	$(run_synthesis)
	cp $(FLOW_SDC) $(SYNTH_BUILD)/$(TOP).sdc
	python3 flow/cell_counts.py $(SYNTH_BUILD)/$(TOP).v --lef-dir $(ASAP7_DIR)/lef \
	  --csv $(SYNTH_BUILD)/cell_counts.csv --rst $(SYNTH_BUILD)/cell_counts.rst

# FLOORPLAN: outline, pins, keep-out, macros, taps and grid
do-floorplan:
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_BUILD)/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_BUILD)/$(TOP).sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn
	$(call export_stage,2_4_floorplan_pdn.odb,floorplan)

# SCAN FLOPS: every plain flop becomes its scan twin
do-scan-insert:
	STAGE_IN=$(abspath $(FLOW_BUILD))/floorplan/$(TOP).odb STAGE_OUT=$(abspath $(ORFS_RESULTS))/2_floorplan.odb \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/scan_insert.tcl) RUN_LOG_NAME_STEM=2_5_scan_insert
	cp $(ORFS_RESULTS)/2_1_floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(call export_stage,2_floorplan.odb,scan_insert)

# GLOBAL PLACEMENT
do-global-place:
	cp $(FLOW_BUILD)/scan_insert/$(TOP).odb $(ORFS_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_stage,3_3_place_gp.odb,global_place)
	$(call report_stage,global_place)

# SPARE GROUPS: placed by reach before the chains, so that their flops join them
do-spares:
	mkdir -p $(FLOW_BUILD)/spares
	STAGE_IN=$(abspath $(FLOW_BUILD))/global_place/$(TOP).odb STAGE_OUT=$(abspath $(ORFS_RESULTS))/3_3_place_gp.odb \
	  SPARE_REPORT=$(abspath $(FLOW_BUILD))/spares/groups.csv \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=3_3_spares
	$(call export_stage,3_3_place_gp.odb,spares)

# SCAN CHAINS: stitched by location
do-scan-stitch:
	mkdir -p $(FLOW_BUILD)/scan_stitch
	STAGE_IN=$(abspath $(FLOW_BUILD))/spares/$(TOP).odb STAGE_OUT=$(abspath $(ORFS_RESULTS))/3_3_place_gp.odb \
	  CHAIN_REPORT=$(abspath $(FLOW_BUILD))/scan_stitch/chains.txt \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/scan_stitch.tcl) RUN_LOG_NAME_STEM=3_3_scan_stitch
	$(call export_stage,3_3_place_gp.odb,scan_stitch)
	$(call report_stage,scan_stitch)

# REPAIR: design rules, then setup
do-resize:
	cp $(FLOW_BUILD)/scan_stitch/$(TOP).odb $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized
	$(call export_stage,3_4_place_resized.odb,resize)
	$(call report_stage,resize)

# DETAILED PLACEMENT
do-place:
	cp $(FLOW_BUILD)/resize/$(TOP).odb $(ORFS_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,3_place.odb,place)
	cp $(ORFS_RESULTS)/3_place.sdc $(FLOW_BUILD)/place/$(TOP).sdc
	$(call report_stage,place)

# CLOCK TREE, ROUTING AND FINISH
cts: place
	$(STAGE) cts --inputs $(FLOW_BUILD)/place/$(TOP).odb $(FLOW_BUILD)/place/$(TOP).sdc flow/pre_cts.tcl \
	  flow/post_cts.tcl flow/modes.tcl flow/test_nets.tcl $(ESTIMATES_SCRIPT) $(FLOW_SDC) $(SHIFT_SDC) $(TREE_SETTINGS) \
	  --outputs $(FLOW_BUILD)/cts/$(TOP).def -- $(MAKE) do-cts

route: cts
	$(STAGE) route --inputs $(FLOW_BUILD)/cts/$(TOP).odb $(FLOW_BUILD)/cts/$(TOP).sdc flow/modes.tcl \
	  $(FLOW_SDC) $(SHIFT_SDC) $(TREE_SETTINGS) \
	  --outputs $(FLOW_BUILD)/route/$(TOP).def -- $(MAKE) do-route

eco: route
	$(STAGE) eco --inputs $(FLOW_BUILD)/route/$(TOP).odb $(FLOW_BUILD)/route/$(TOP).sdc flow/eco.tcl \
	  flow/handoff.tcl flow/handoff_spef.tcl scripts/port_arcs.py $(FLOW_SDC) $(TREE_SETTINGS) \
	  $(ECO_PORT_ARC_MARGIN) --outputs $(FLOW_BUILD)/eco/$(TOP).def -- $(MAKE) do-eco

final: eco
	$(STAGE) final --inputs $(FLOW_BUILD)/eco/$(TOP).odb $(FLOW_BUILD)/eco/$(TOP).sdc flow/final_rc.tcl \
	  $(TREE_SETTINGS) --outputs $(FLOW_BUILD)/final/$(TOP).def $(FLOW_BUILD)/final/$(TOP).gds -- $(MAKE) do-final

do-cts:
	cp $(FLOW_BUILD)/place/$(TOP).odb $(ORFS_RESULTS)/3_place.odb
	cp $(FLOW_BUILD)/place/$(TOP).sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	$(call export_stage,4_cts.odb,cts)
	cp $(ORFS_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts/$(TOP).sdc
	$(call report_stage,cts,4_cts.sdc)

do-route:
	cp $(FLOW_BUILD)/cts/$(TOP).odb $(ORFS_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/cts/$(TOP).sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	python3 tools/check_route.py $(ORFS_REPORTS)/5_route_drc.rpt --log $(ORFS_LOGS)/5_2_route.log
	$(call export_stage,5_route.odb,route)
	cp $(ORFS_RESULTS)/5_route.sdc $(FLOW_BUILD)/route/$(TOP).sdc

# ECO: output port arcs and design rules repaired on the routed wires'
# parasitics. The port arcs are read from a model of the block at SS, written
# as the hand-off writes its own, before the ECO and after it. The stage fails
# when an arc is left over its inside budget at the faster grade; the ECO
# works to ECO_PORT_ARC_MARGIN ps inside it.
ECO_PORT_ARC_MARGIN := 5
ECO_ARC_PERIOD_PS   ?= $(GRADE_PERIOD_PS.1250)

# A model of a routed block at SS: $(1) its database, $(2) its DEF, $(3) the
# folder that takes the model, its parasitics and logs.
define arc_model
	rm -rf $(3) && mkdir -p $(3)/work
	HANDOFF_LEFS="$(PICTURE_LEFS)" HANDOFF_DEF=$(2) HANDOFF_SPEF=$(abspath $(3))/$(TOP)_SS.spef \
	  PLATFORM_DIR=$(ASAP7_DIR) RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/handoff_spef.tcl > $(3)/work/spef.log 2>&1 \
	  || (tail -5 $(3)/work/spef.log; exit 1)
	sed '/set_driving_cell/d' $(FLOW_SDC) > $(3)/work/views.sdc
	HANDOFF_CORNER=SS HANDOFF_LIBS="$(call CORNER_LIBS,SS)" HANDOFF_ODB=$(abspath $(1)) \
	  HANDOFF_SDC=$(abspath $(3))/work/views.sdc HANDOFF_SPEF=$(abspath $(3))/$(TOP)_SS.spef \
	  HANDOFF_DIR=$(abspath $(3)) HANDOFF_MODES= CLK_PERIOD_PS=$(GRADE_PERIOD_PS.1250) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/handoff.tcl > $(3)/work/SS.log 2>&1 \
	  || (tail -5 $(3)/work/SS.log; exit 1)
endef

do-eco:
	cp $(FLOW_BUILD)/route/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/route/$(TOP).sdc $(ORFS_RESULTS)/5_route.sdc
	mkdir -p $(FLOW_BUILD)/eco
	$(call arc_model,$(FLOW_BUILD)/route/$(TOP).odb,$(FLOW_BUILD)/route/$(TOP).def,$(FLOW_BUILD)/eco/arcs_before)
	python3 scripts/port_arcs.py SS=$(FLOW_BUILD)/eco/arcs_before/$(TOP)_SS.lib \
	  --arcs-tsv $(FLOW_BUILD)/eco/arcs_before.tsv > $(FLOW_BUILD)/eco/arcs_before.txt \
	  || (cat $(FLOW_BUILD)/eco/arcs_before.txt; exit 1)
	cat $(FLOW_BUILD)/eco/arcs_before.txt
	ECO_DIR=$(abspath $(FLOW_BUILD))/eco ECO_PORT_ARCS=$(abspath $(FLOW_BUILD))/eco/arcs_before.tsv \
	  ECO_PORT_ARC_MARGIN=$(ECO_PORT_ARC_MARGIN) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	python3 tools/check_route.py $(ORFS_REPORTS)/5_eco_drc.rpt --log $(ORFS_LOGS)/5_4_eco.log
	$(call export_stage,5_4_eco.odb,eco)
	cp $(FLOW_BUILD)/route/$(TOP).sdc $(FLOW_BUILD)/eco/$(TOP).sdc
	$(call arc_model,$(FLOW_BUILD)/eco/$(TOP).odb,$(FLOW_BUILD)/eco/$(TOP).def,$(FLOW_BUILD)/eco/arcs_after)
	$(MAKE) --no-print-directory eco-arcs ECO_ARC_MODEL=$(FLOW_BUILD)/eco/arcs_after/$(TOP)_SS.lib

# The port arcs of a model at SS against the faster grade's budgets.
ECO_ARC_MODEL ?= $(FLOW_BUILD)/eco/arcs_after/$(TOP)_SS.lib
.PHONY: eco-arcs eco-arcs-bad
eco-arcs:
	python3 scripts/port_arcs.py SS=$(ECO_ARC_MODEL) --period-ps $(ECO_ARC_PERIOD_PS) \
	  > $(dir $(ECO_ARC_MODEL))port_arcs.txt; status=$$?; cat $(dir $(ECO_ARC_MODEL))port_arcs.txt; exit $$status

# The routed block's model before the ECO, against budgets 100 ps shorter,
# must fail.
eco-arcs-bad:
	! $(MAKE) --no-print-directory eco-arcs ECO_ARC_MODEL=$(FLOW_BUILD)/eco/arcs_before/$(TOP)_SS.lib \
	  ECO_ARC_PERIOD_PS=$$(python3 -c 'print($(GRADE_PERIOD_PS.1250) - 100)') > $(FLOW_BUILD)/eco/arcs_bad.log 2>&1
	grep "^FAIL  SS: " $(FLOW_BUILD)/eco/arcs_bad.log
	@echo "the ECO's arc check refused a model over its budgets"

do-final:
	cp $(FLOW_BUILD)/eco/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/eco/$(TOP).sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FLOW_BUILD)/final
	for kind in odb def gds v sdc; do cp $(ORFS_RESULTS)/6_final.$$kind $(FLOW_BUILD)/final/$(TOP).$$kind; done

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/floorplan \
	  $(FLOW_BUILD)/scan_insert $(FLOW_BUILD)/global_place $(FLOW_BUILD)/spares $(FLOW_BUILD)/scan_stitch $(FLOW_BUILD)/resize \
	  $(FLOW_BUILD)/place $(FLOW_BUILD)/cts $(FLOW_BUILD)/route $(FLOW_BUILD)/eco $(FLOW_BUILD)/final $(FLOW_BUILD)/timing.csv

# BUDGETS OF THE FINAL BLOCK
# Setup at the slow corner on the final parasitics, at the period of the
# grade that GRADE names: every endpoint within 200 ps of failing, grouped by
# unit, and the payload port's clock gates and ready. The grade's period goes
# to this script alone, so that the layout keeps its own.
BUDGET_DIR = $(FLOW_BUILD)/final/budgets_$(GRADE)
.PHONY: budgets
budgets: final
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	$(OWN_GRADE_ENV) BUDGET_ODB=$(abspath $(FLOW_BUILD)/final/$(TOP).odb) BUDGET_LIBS="$(call CORNER_LIBS,SS)" \
	  BUDGET_SDC=$(abspath $(FLOW_SDC)) BUDGET_SPEF=$(abspath $(ORFS_RESULTS)/6_final.spef) BUDGET_DIR=$(abspath $(BUDGET_DIR)) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/report_budgets.tcl > $(BUDGET_DIR)/report.log 2>&1 \
	  || (tail -5 $(BUDGET_DIR)/report.log; exit 1)
	python3 scripts/path_groups.py $(BUDGET_DIR)/worst_paths.csv --out $(BUDGET_DIR)/path_groups.csv
	cat $(BUDGET_DIR)/budgets.csv

# SRAM POWER IN THE DROP ANALYSIS
# The faster grade's IR run must give each SRAM at least its full-rate power
# at 1.25 GHz (2.0 mW for a 256x64, 2.67 mW for a 128x64, 0.48 mW for a
# 32x46), and the memory set's count of each. It reads that grade's sign-off
# output, so it runs after it.
MACRO_POWER_SIGNOFF.C := build/signoff/witherite_psm-1250
MACRO_POWER_SIGNOFF.D := build/signoff/witherite_psm-compact-1250
MACRO_POWER_SIGNOFF.E := build/signoff/witherite_psm-1p-1250
MACRO_POWER_SIGNOFF ?= $(MACRO_POWER_SIGNOFF.$(LAYOUT_REVISION))
MACRO_COUNTS.two-port := fakeram_256x64=4,fakeregfile_128x64=2
MACRO_COUNTS.1p       := fakeram_256x64=4,fakeram7_128x64=2,fakeram_32x46=2
MACRO_TOTAL.two-port  := 6
MACRO_TOTAL.1p        := 8
MACRO_POWER = python3 scripts/macro_power.py --counts $(MACRO_COUNTS.$(MEMORY_SET))
MACRO_POWER_BAD      = $(OWN_ROOT)/bad/macro_power
.PHONY: macro-power macro-power-bad
macro-power:
	mkdir -p $(OWN_ROOT)/1250
	$(MACRO_POWER) $(MACRO_POWER_SIGNOFF) --figures $(OWN_ROOT)/1250/macro_power.json

# The same run with one matcher SRAM's power cut to 1.5 mW must fail.
macro-power-bad:
	rm -rf $(MACRO_POWER_BAD) && mkdir -p $(MACRO_POWER_BAD)/power $(MACRO_POWER_BAD)/ir
	cp $(MACRO_POWER_SIGNOFF)/power/instances.tsv $(MACRO_POWER_BAD)/power/
	sed -E 's/("g_matcher\\\[0\\\]\.u_matcher\.u_ram\.u_macro" )"[^"]*"/\1"0.0015"/' \
	  $(MACRO_POWER_SIGNOFF)/ir/VDD.tcl > $(MACRO_POWER_BAD)/ir/VDD.tcl
	@if $(MACRO_POWER) $(MACRO_POWER_BAD) > $(MACRO_POWER_BAD).log 2>&1; then \
	  cat $(MACRO_POWER_BAD).log; echo "macro_power passed a bad input"; exit 1; \
	fi; \
	if grep -q "could not run" $(MACRO_POWER_BAD).log; then \
	  cat $(MACRO_POWER_BAD).log; echo "macro_power could not run on its bad input"; exit 1; \
	fi; \
	echo "macro_power fails on its bad input:"; grep "FAIL" $(MACRO_POWER_BAD).log

# DROP ANALYSIS OF THE SINGLE-PORT LAYOUT
# CHECKS OF THE PLACED DESIGN
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies each fail the flow.
.PHONY: flow-check
flow-check: place
	STAGE_ODB=$(abspath $(FLOW_BUILD))/place/$(TOP).odb \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/check_design.tcl) RUN_LOG_NAME_STEM=check_design > $(FLOW_BUILD)/place/checks.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/place/checks.log; exit 1)
	python3 flow/check_flow.py $(FLOW_BUILD)/place/checks.log --macros $(MACRO_TOTAL.$(MEMORY_SET))

# EQUIVALENCE OF THE PLACED NETLIST AND THE RTL
.PHONY: flow-equivalence
flow-equivalence: place
	STAGE_ODB=$(abspath $(FLOW_BUILD))/place/$(TOP).odb NETLIST=$(abspath $(FLOW_BUILD))/place/$(TOP).v \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist > /dev/null
	$(call run_equivalence,$(FLOW_BUILD)/place/$(TOP).v)

# FLOORPLAN AND SCAN TARGETS
LEF_DIR = $(ASAP7_DIR)/lef
FLOORPLAN_SETTINGS = --settings flow/config.mk --settings $(REVISION_SETTINGS)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/scan_insert/$(TOP).def --lef-dir $(LEF_DIR) \
  $(FLOORPLAN_SETTINGS)
# Each fault with the words of the item that must fail on it. Revision D's
# paired SRAM row adds each channel moved over the keep-out's x range, a
# pair split, SRAM 0 off the west edge and a payload pin beside the row.
FLOORPLAN_FAULTS.D := channel-over-keepout:channel.A.*clear.of.the.keep-out \
  channel-b-over-keepout:channel.B.*clear.of.the.keep-out pair-split:back.to.back \
  sram-off-edge:against.the.core.s.west.edge payload-pin-high:payload.pins.below
# Revision E's bank columns add a bank unplaced, a bank turned R180, the
# eastern column mirrored, the western column in the keep-out and a label
# bank off its column.
FLOORPLAN_FAULTS.E := bank-unplaced:sign.banks.placed bank-rotated:banks.upright.or.flipped \
  bank-facing-away:east.bank.column.*facing.west bank-in-keepout:banks.clear.of.the.keep-out \
  label-off-column:label.bank.over.sign.bank.in.the.east.column
FLOORPLAN_FAULTS := cell-in-keepout:keep-out sram-mirrored:SRAM symbol-pin-west:symbol.pins chain-cut:chain \
  spare-cell-missing:spare.groups.whole spare-group-moved:within.25.um spare-in-keepout:spare.cells.clear \
  cell-drives-nothing:drives.a.load $(FLOORPLAN_FAULTS.$(LAYOUT_REVISION))

.PHONY: check-floorplan check-floorplan-final check-floorplan-bad
check-floorplan: place
	$(CHECK_FLOORPLAN) $(FLOW_BUILD)/place/$(TOP).def

check-floorplan-final: final
	$(CHECK_FLOORPLAN) $(FLOW_BUILD)/final/$(TOP).def

# The placed DEF must pass, and each copy of it with one fault planted must
# fail on the item that judges that fault.
check-floorplan-bad: place
	mkdir -p $(FLOW_BUILD)/tests
	$(CHECK_FLOORPLAN) $(FLOW_BUILD)/place/$(TOP).def > $(FLOW_BUILD)/tests/unchanged.log \
	  || (grep FAIL $(FLOW_BUILD)/tests/unchanged.log; echo "the placed layout itself fails"; exit 1)
	for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; \
	  python3 tests/flow/mutate_def.py $(FLOW_BUILD)/place/$(TOP).def $(FLOW_BUILD)/tests/$$fault.def --mutation $$fault || exit 1; \
	  if $(CHECK_FLOORPLAN) $(FLOW_BUILD)/tests/$$fault.def > $(FLOW_BUILD)/tests/$$fault.log; then \
	    echo "check_floorplan passed a layout with the fault $$fault"; exit 1; \
	  fi; \
	  if ! grep "^FAIL" $(FLOW_BUILD)/tests/$$fault.log | grep -q "$$item"; then \
	    grep FAIL $(FLOW_BUILD)/tests/$$fault.log; echo "check_floorplan failed $$fault on another item"; exit 1; \
	  fi; \
	  echo "check_floorplan fails on $$fault:"; grep FAIL $(FLOW_BUILD)/tests/$$fault.log; \
	done
	python3 tests/flow/mutate_def.py $(FLOW_BUILD)/scan_insert/$(TOP).def $(FLOW_BUILD)/tests/core-row-dropped.def \
	  --mutation core-row-dropped
	if python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/tests/core-row-dropped.def --lef-dir $(LEF_DIR) \
	    $(FLOORPLAN_SETTINGS) $(FLOW_BUILD)/place/$(TOP).def > $(FLOW_BUILD)/tests/core-row-dropped.log; then \
	  echo "check_floorplan passed a floorplan with the fault core-row-dropped"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/tests/core-row-dropped.log | grep -q "frozen" \
	  || (grep FAIL $(FLOW_BUILD)/tests/core-row-dropped.log; echo "check_floorplan failed core-row-dropped on another item"; exit 1)
	@echo "check_floorplan fails on core-row-dropped:"; grep FAIL $(FLOW_BUILD)/tests/core-row-dropped.log

# CONTINUOUS INTEGRATION
.PHONY: ci-flow ci-equivalence ci-early ci-floorplan ci-bad-inputs
ci-flow: flow-check

ci-equivalence: flow-equivalence

# The placed layout is judged early at both grades.
CI_EARLY = build/ci/early$(if $(filter-out C,$(LAYOUT_REVISION)),_$(call revision_name,$(LAYOUT_REVISION)))
ci-early: place
	signoff run $(GRADE_CONFIG.1125) --early $(FLOW_BUILD)/place/$(TOP).def -j $(NUM_CORES) --out $(CI_EARLY)
	signoff run $(GRADE_CONFIG.1250) --early $(FLOW_BUILD)/place/$(TOP).def -j $(NUM_CORES) --out $(CI_EARLY)_1250

ci-floorplan: check-floorplan

ci-bad-inputs: check-floorplan-bad check-route-bad

# The ECO with its repair left out and a 100 ps slew limit must stop.
.PHONY: check-eco-bad
check-eco-bad: route
	! $(MAKE) --no-print-directory do-eco ECO_CHECK_ONLY=1 ECO_MAX_TRANSITION=100 > $(FLOW_BUILD)/eco_bad.log 2>&1
	grep -q "ECO left" $(ORFS_LOGS)/5_4_eco.log
	@echo "the ECO refused a layout with slew violations left"

# A report with violations left, and a log that stops before the route's end.
.PHONY: check-route-bad
check-route-bad:
	! python3 tools/check_route.py tools/route_samples/route_left.rpt --log tools/route_samples/route_done.log
	! python3 tools/check_route.py tools/route_samples/route_clean.rpt --log tools/route_samples/route_stopped.log
	python3 tools/check_route.py tools/route_samples/route_clean.rpt --log tools/route_samples/route_done.log

# DENSITY AND CONGESTION BY REGION
# Row density and units in each region (SRAM channels, control region, the
# band south of the SRAM row, around the keep-out, in front of the buffers)
# with a density map, at placement or on the final block, and the global
# router's congestion entries once it has run.
REGION_STAGE ?= place
REGION_CONGESTION = $(wildcard $(ORFS_REPORTS)/congestion.rpt)
.PHONY: region-density
region-density: $(REGION_STAGE)
	python3 scripts/region_density.py $(FLOW_BUILD)/$(REGION_STAGE)/$(TOP).def --lef-dir $(LEF_DIR) $(FLOORPLAN_SETTINGS) \
	  $(if $(REGION_CONGESTION),--congestion $(REGION_CONGESTION)) --png $(FLOW_BUILD)/$(REGION_STAGE)/regions.png \
	  --csv $(FLOW_BUILD)/$(REGION_STAGE)/regions.csv

# PICTURE OF THE PLACED BLOCK
PICTURE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: flow-picture
flow-picture: place
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_BUILD)/place/$(TOP).def PICTURE_PNG=$(FLOW_BUILD)/place/$(TOP).png \
	  PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

# OWN SIGN-OFF CHECKS
include mk/own_checks.mk

# TESTS AND CONTINUOUS INTEGRATION
# The README's test command is 'make ci'.
SIGNOFF_CONFIG      := signoff/$(TOP).toml
SIGNOFF_CONFIG_1250 := signoff/$(TOP)_1250.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES  ?= 4

.PHONY: ci ci-signoff ci-bench-1250 model-test
ci:
	python3 scripts/run_ci.py

# The STATUS tests sit beside the model, outside the discovery under tests/.
model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/gen_all.py --check

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/ci/signoff

# The 1.25 GHz grade's bench, every run at its own clk period.
ci-bench-1250:
	signoff run $(SIGNOFF_CONFIG_1250) --only bench -j $(CI_SIGNOFF_CORES) --out build/ci/bench_1250

# The front end and the 1.25 GHz bench of the single-port RTL
.PHONY: ci-signoff-1p ci-bench-1p-1250
ci-signoff-1p:
	signoff run $(GRADE_CONFIG.E.1125) --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/ci/signoff_1p

ci-bench-1p-1250:
	signoff run $(GRADE_CONFIG.E.1250) --only bench -j $(CI_SIGNOFF_CORES) --out build/ci/bench_1p_1250

# SYSTEMATIC BUFFER ON ITS OWN
# The unit bench of the systematic buffer runs on both memory sets: frames
# back to back at full rate, stalls around a frame's end and inside a sign
# pair, core resets mid-pair and mid-frame, aborts, scan shift and idle.
SYSBUF_TESTS = python3 tests/own/run_sysbuf_tb.py --parallel 3
.PHONY: sysbuf-tests sysbuf-tests-bad
sysbuf-tests:
	$(SYSBUF_TESTS) --memory-set two-port --work build/sysbuf_tb/two-port
	$(SYSBUF_TESTS) --memory-set 1p --work build/sysbuf_tb/1p

# A bank is written or read in a cycle, never both, only because the first
# read follows a frame's last write by one cycle. With the reader started one
# cycle later, and the bench told of the later fetch, frames back to back at
# full rate must trip the single-port assertion.
sysbuf-tests-bad:
	mkdir -p build/sysbuf_tb/bad
	python3 tests/own/mutate.py rtl/wpsm_sysbuf.sv build/sysbuf_tb/bad/wpsm_sysbuf.sv --fault first-read-late
	@if $(SYSBUF_TESTS) --memory-set 1p --work build/sysbuf_tb/bad/first_read_late --only back_to_back \
	    --plusarg fetch_latency=4 --replace rtl/wpsm_sysbuf.sv=build/sysbuf_tb/bad/wpsm_sysbuf.sv > build/sysbuf_tb/bad/first_read_late.log 2>&1; then \
	  cat build/sysbuf_tb/bad/first_read_late.log; echo "the unit bench passed a reader one cycle late"; exit 1; \
	fi
	@if ! grep -rqs "bank_read_and_write_apart" build/sysbuf_tb/bad/first_read_late; then \
	  cat build/sysbuf_tb/bad/first_read_late.log; echo "the unit bench failed the late reader for another cause"; exit 1; \
	fi
	@echo "the single-port assertion fails on a reader one cycle late:"; \
	  grep -rhs -m 2 "bank_read_and_write_apart" build/sysbuf_tb/bad/first_read_late

# The RTL assertions must fail the bench on each hand-made mutant.
HAND_MUTANT_BUILDS ?= 4

.PHONY: hand-mutants
hand-mutants:
	python3 tests/assertions/hand_mutants.py --parallel $(HAND_MUTANT_BUILDS)

# FULL SIGN-OFF
# Builds the three layout revisions, C first, and signs each off at both
# grades, each with the sign-off command, the own checks and their bad inputs
# at that grade, then holds each layout to its floorplan check and its SRAMs'
# power in the drop analysis. Every step runs even when an earlier one fails,
# so that revisions C and D are judged in full whatever revision E does, and
# the target fails at the end if any step did.
SIGNOFF_STEPS := signoff-run own-checks own-checks-bad
SIGNOFF_REVISIONS ?= $(REVISIONS)

.PHONY: signoff signoff-revision signoff-run
signoff: grade-design-check grade-design-check-bad
	@failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-revision LAYOUT_REVISION=$$revision || failed="$$failed revision-$$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed for revisions $(SIGNOFF_REVISIONS) at both grades"

signoff-revision: final
	@failed=""; \
	for grade in $(GRADES); do \
	  for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step GRADE=$$grade || failed="$$failed $$step/$$grade"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory check-floorplan-final || failed="$$failed check-floorplan-final"; \
	$(MAKE) --no-print-directory eco-arcs || failed="$$failed eco-arcs"; \
	$(MAKE) --no-print-directory eco-arcs-bad || failed="$$failed eco-arcs-bad"; \
	$(if $(filter E,$(LAYOUT_REVISION)),$(MAKE) --no-print-directory sysbuf-tests || failed="$$failed sysbuf-tests"; \
	  $(MAKE) --no-print-directory sysbuf-tests-bad || failed="$$failed sysbuf-tests-bad";) \
	$(MAKE) --no-print-directory macro-power || failed="$$failed macro-power"; \
	$(MAKE) --no-print-directory macro-power-bad || failed="$$failed macro-power-bad"; \
	if [ -n "$$failed" ]; then echo "revision $(LAYOUT_REVISION): sign-off steps failed:$$failed"; exit 1; fi; \
	echo "revision $(LAYOUT_REVISION): every sign-off step passed at both grades"

# RELEASED LAYOUTS
# Up to commit 626b68f (release 2.2), whose RTL is that of releases 2.0 and
# 2.1, revision C's final DEF is release 2.0's byte for byte and revision
# D's is release 2.1's. The digests are those of the releases' final DEFs
# (release 2.0: commit 57e38f0, release run r34; release 2.1: commit
# bce7463, release run r38). A DEF with one character changed must fail.
# Release 2.3 changes the RTL, so neither sign-off nor CI runs these
# targets; they hold at 626b68f.
RELEASED_DEF_SHA256.C := d0d4ba3fbe4f9b8ed60e6746613b00f782da38905813b52cb2d5e72b0211a569
RELEASED_DEF_SHA256.D := 12838de7fcc3100c443b0a756d695b47ce7e52a401b5f7194f45f2dbc42cadb1
RELEASED_AS.C := release 2.0's
RELEASED_AS.D := release 2.1's
RELEASED_DEF = $(FLOW_BUILD)/final/$(TOP).def
CHECK_SAME_DEF = python3 scripts/same_def.py --reference-sha256 $(RELEASED_DEF_SHA256.$(LAYOUT_REVISION)) \
  --reference-name "$(RELEASED_AS.$(LAYOUT_REVISION))"

.PHONY: released-def released-def-bad
released-def:
	@test -n "$(RELEASED_DEF_SHA256.$(LAYOUT_REVISION))" || (echo "revision $(LAYOUT_REVISION) has no released DEF"; exit 1)
	$(CHECK_SAME_DEF) $(RELEASED_DEF)

released-def-bad:
	mkdir -p $(FLOW_BUILD)/tests
	sed '0,/^DESIGN /s//DESIGN x/' $(RELEASED_DEF) > $(FLOW_BUILD)/tests/released_changed.def
	@if $(CHECK_SAME_DEF) $(FLOW_BUILD)/tests/released_changed.def > $(FLOW_BUILD)/tests/released_changed.log 2>&1; then \
	  cat $(FLOW_BUILD)/tests/released_changed.log; echo "same_def passed a changed DEF"; exit 1; \
	fi
	@echo "same_def fails on a changed DEF:"; cat $(FLOW_BUILD)/tests/released_changed.log

# SIGNOFF_FLAGS=--record renews the grade's rows of runs/signoff.csv, which
# the configuration's name keys.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(GRADE_CONFIG.$(GRADE)) $(SIGNOFF_FLAGS)

# DESIGN FILES OF THE 1.25 GHZ GRADE
# Each memory set's design file with the grade's clocks, and its period given
# to every run of the bench. make grade-design writes both, and every
# sign-off first checks that they still follow their base files.
GRADE_DESIGN := designs/$(TOP)_1250.json
GRADE_DESIGN_PAIRS := design.json:$(GRADE_DESIGN) designs/$(TOP)_1p.json:designs/$(TOP)_1p_1250.json

.PHONY: grade-design grade-design-check grade-design-check-bad
grade-design:
	for pair in $(GRADE_DESIGN_PAIRS); do \
	  python3 scripts/grade_design.py $${pair%%:*} $${pair#*:} --period-ns $(GRADE_PERIOD_NS.1250) || exit 1; \
	done

grade-design-check:
	@failed=0; \
	for pair in $(GRADE_DESIGN_PAIRS); do \
	  python3 scripts/grade_design.py $${pair%%:*} $${pair#*:} --period-ns $(GRADE_PERIOD_NS.1250) --check || failed=1; \
	done; \
	exit $$failed

# Each base file with one more run of the bench must fail the comparison with
# its twin.
grade-design-check-bad:
	rm -rf build/grades/bad && mkdir -p build/grades/bad
	@for pair in $(GRADE_DESIGN_PAIRS); do \
	  base=$${pair%%:*}; twin=$${pair#*:}; bad=build/grades/bad/$$(basename $$base); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].append("+test=drain +seed=2"); \
	    open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $$base $$bad || exit 1; \
	  if python3 scripts/grade_design.py $$bad $$twin --period-ns $(GRADE_PERIOD_NS.1250) --check > $$bad.log; then \
	    cat $$bad.log; echo "grade_design passed $$twin behind its base file"; exit 1; \
	  fi; \
	  echo "grade_design fails on $$twin behind its base file:"; head -1 $$bad.log; \
	done

# HAND-OFF VIEWS
# The final block as a top takes it in: GDS, LEF abstract, netlist, SPEF and
# Liberty at SS and FF, the SDC of each mode at each grade, and the
# standard-cell power of each grade from its own checks. Each corner's views
# come from a session with that corner's libraries alone.
HANDOFF_FLOW    ?= $(FLOW_BUILD)
HANDOFF_DIR.C   := build/handoff
HANDOFF_DIR.D   := build/handoff_d
HANDOFF_DIR.E   := build/handoff_e
HANDOFF_DIR     ?= $(HANDOFF_DIR.$(LAYOUT_REVISION))
HANDOFF_CORNERS := SS FF

# The Liberty models are timed at the 1.25 GHz grade's period. Their port
# arcs do not depend on it, so they serve both grades.
HANDOFF_PERIOD_PS = $(GRADE_PERIOD_PS.1250)
HANDOFF_MODES = $(foreach grade,$(GRADES),func_$(grade) $(GRADE_PERIOD_PS.$(grade)) $(abspath $(FLOW_SDC))) \
  shift $(HANDOFF_PERIOD_PS) $(abspath $(SHIFT_SDC))

CORNER_LIBS = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))))) $(MACRO_LIBS)
CHECK_HANDOFF = python3 flow/check_handoff.py --def $(HANDOFF_FLOW)/final/$(TOP).def --lefs $(PICTURE_LEFS) \
  --libs $(call CORNER_LIBS,SS) --corners $(HANDOFF_CORNERS) --modes $(foreach grade,$(GRADES),func_$(grade)) shift \
  --periods $(foreach grade,$(GRADES),func_$(grade)=$(GRADE_PERIOD_PS.$(grade))) \
  --power $(foreach grade,$(GRADES),$(GRADE_PERIOD_PS.$(grade)))

define handoff_corner
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call CORNER_LIBS,$(1))" HANDOFF_ODB=$(abspath $(HANDOFF_FLOW)/final/$(TOP).odb) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/work/views.sdc) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(1).spef) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_MODES="$(HANDOFF_MODES)" CLK_PERIOD_PS=$(HANDOFF_PERIOD_PS) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1).log 2>&1 \
	  || (tail -5 $(HANDOFF_DIR)/work/$(1).log; exit 1)

endef

# make handoff writes every layout revision's views, each into its own folder.
.PHONY: handoff handoff-revision handoff-check handoff-check-bad
handoff:
	for revision in $(REVISIONS); do $(MAKE) --no-print-directory handoff-revision LAYOUT_REVISION=$$revision || exit 1; done

handoff-revision: final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	python3 scripts/power_notes.py $(foreach grade,$(GRADES),$(grade)=$(OWN_ROOT)/$(grade)/power_ratios.json) \
	  --def $(HANDOFF_FLOW)/final/$(TOP).def --out $(HANDOFF_DIR)/power.rst
	cp $(HANDOFF_FLOW)/final/$(TOP).gds $(HANDOFF_FLOW)/final/$(TOP).v $(HANDOFF_DIR)/
	HANDOFF_LEFS="$(PICTURE_LEFS)" HANDOFF_DEF=$(HANDOFF_FLOW)/final/$(TOP).def HANDOFF_SPEF=$(HANDOFF_DIR)/work/$(TOP).spef \
	  PLATFORM_DIR=$(ASAP7_DIR) RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/handoff_spef.tcl > $(HANDOFF_DIR)/work/spef.log 2>&1 \
	  || (tail -5 $(HANDOFF_DIR)/work/spef.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_DIR)/work/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	sed '/set_driving_cell/d' $(FLOW_SDC) > $(HANDOFF_DIR)/work/views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	$(MAKE) --no-print-directory handoff-check
	for grade in $(GRADES); do $(MAKE) --no-print-directory own-port-arcs GRADE=$$grade || exit 1; done

handoff-check:
	$(CHECK_HANDOFF) --dir $(HANDOFF_DIR)

# The check must fail on a fast model written with the slow libraries loaded,
# an abstract that lacks a pin, the faster grade's constraints at the slower
# grade's period and power notes without the faster grade. The port arcs of
# each grade must fail on a late model.
HANDOFF_BAD    = $(HANDOFF_DIR)/work/bad
HANDOFF_FAULTS := slow_model missing_pin period_swapped power_row_missing

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	for fault in $(HANDOFF_FAULTS); do \
	  mkdir -p $(HANDOFF_BAD)/$$fault && cp -l $(HANDOFF_DIR)/$(TOP)* $(HANDOFF_DIR)/power.rst $(HANDOFF_BAD)/$$fault/ || exit 1; \
	done
	rm $(HANDOFF_BAD)/slow_model/$(TOP)_FF.lib
	sed 's/$(TOP)_SS/$(TOP)_FF/' $(HANDOFF_DIR)/$(TOP)_SS.lib > $(HANDOFF_BAD)/slow_model/$(TOP)_FF.lib
	rm $(HANDOFF_BAD)/missing_pin/$(TOP).lef
	sed '/PIN scan_out\[15\]/,/END scan_out\[15\]/d' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/missing_pin/$(TOP).lef
	rm $(HANDOFF_BAD)/period_swapped/$(TOP)_func_1250.sdc
	cp $(HANDOFF_DIR)/$(TOP)_func_1125.sdc $(HANDOFF_BAD)/period_swapped/$(TOP)_func_1250.sdc
	rm $(HANDOFF_BAD)/power_row_missing/power.rst
	grep -v "^1.25 GHz" $(HANDOFF_DIR)/power.rst > $(HANDOFF_BAD)/power_row_missing/power.rst
	@for fault in $(HANDOFF_FAULTS); do \
	  if $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/$$fault > $(HANDOFF_BAD)/$$fault.log 2>&1; then \
	    cat $(HANDOFF_BAD)/$$fault.log; echo "check_handoff passed the fault $$fault"; exit 1; \
	  fi; \
	  if grep -q "read-back session ended" $(HANDOFF_BAD)/$$fault.log; then \
	    cat $(HANDOFF_BAD)/$$fault.log; echo "check_handoff could not run on the fault $$fault"; exit 1; \
	  fi; \
	  echo "check_handoff fails on $$fault:"; grep FAIL $(HANDOFF_BAD)/$$fault.log; \
	done
	for grade in $(GRADES); do $(MAKE) --no-print-directory own-port-arcs-bad GRADE=$$grade || exit 1; done

# ABSTRACT AGAINST AN EARLIER RELEASE
# A chip top that placed an earlier release must take this release's abstract
# without change: same outline, pins and pin shapes, and every obstruction of
# the earlier one kept. The earlier release is named by its commit (1.0 is
# c563a13, 1.1 is 5ff7e0b, 1.2 is b28ea08, 1.3 is 47fc1cc, 1.4 is af74f91),
# since a clone need not hold tags, and its abstract is built from that
# commit in a folder of its own, once; this release's comes from make
# handoff. Release 1.4's hand-off is that of its metal-only change. The
# reference is built at its own period, so this release's CLK_PERIOD_PS is
# kept from it.
ABSTRACT_REF     ?= af74f91
ABSTRACT_REF_DIR  = build/ref/$(ABSTRACT_REF)
ABSTRACT_REF_LEF  = $(ABSTRACT_REF_DIR)/build/handoff/$(TOP).lef
.PHONY: compare-abstract compare-abstract-bad
$(ABSTRACT_REF_LEF):
	@git cat-file -e $(ABSTRACT_REF)^{commit} 2>/dev/null || (echo "no commit $(ABSTRACT_REF) in this clone"; exit 1)
	rm -rf $(ABSTRACT_REF_DIR) && mkdir -p $(ABSTRACT_REF_DIR)
	git archive $(ABSTRACT_REF) | tar -x -C $(ABSTRACT_REF_DIR)
	env -u CLK_PERIOD_PS $(MAKE) -C $(ABSTRACT_REF_DIR) handoff NUM_CORES=$(NUM_CORES) > $(ABSTRACT_REF_DIR).log 2>&1 \
	  || (tail -20 $(ABSTRACT_REF_DIR).log; exit 1)

# With LAYOUT_REVISION=E the comparison is revision E's in full with revision
# C's abstract of this release, as in make compare-revisions.
ifeq ($(LAYOUT_REVISION),E)
compare-abstract: compare-revision-e
compare-abstract-bad: compare-revision-e-bad
else
compare-abstract: $(ABSTRACT_REF_LEF)
	@test -f $(HANDOFF_DIR)/$(TOP).lef || (echo "no $(HANDOFF_DIR)/$(TOP).lef: run make handoff first"; exit 1)
	python3 scripts/compare_abstracts.py $(ABSTRACT_REF_LEF) $(HANDOFF_DIR)/$(TOP).lef \
	  --figures build/ref/compare_abstract.json

# The comparison must fail on a pin moved by one track and on a layer's
# obstruction taken out.
compare-abstract-bad: $(ABSTRACT_REF_LEF)
	mkdir -p build/ref/bad
	@for fault in pin-moved obstruction-cut; do \
	  python3 tests/own/mutate.py $(HANDOFF_DIR)/$(TOP).lef build/ref/bad/$$fault.lef --fault $$fault || exit 1; \
	  if python3 scripts/compare_abstracts.py $(ABSTRACT_REF_LEF) build/ref/bad/$$fault.lef \
	      > build/ref/bad/$$fault.log 2>&1; then \
	    cat build/ref/bad/$$fault.log; echo "compare_abstracts passed the fault $$fault"; exit 1; \
	  fi; \
	  if grep -q "could not run" build/ref/bad/$$fault.log; then \
	    cat build/ref/bad/$$fault.log; echo "compare_abstracts could not run on the fault $$fault"; exit 1; \
	  fi; \
	  echo "compare_abstracts fails on $$fault:"; grep -v "^  obstructed now" build/ref/bad/$$fault.log; \
	done
endif

# DERIVATIVES AGAINST REVISION C
# Revision D takes revision C's pins to its smaller outline: the same names,
# directions, edges and layers, in the same order along each edge. Revision E
# drops into revision C's slot: the same outline and every pin shape, while
# its obstructions differ with its macros and are listed. Every revision's
# hand-off must be made first.
COMPARE_REVISION_D = python3 scripts/compare_abstracts.py --pin-order $(HANDOFF_DIR.C)/$(TOP).lef
COMPARE_REVISION_E = python3 scripts/compare_abstracts.py --list-obstructions $(HANDOFF_DIR.C)/$(TOP).lef
.PHONY: compare-revisions compare-revisions-bad compare-revision-d compare-revision-d-bad compare-revision-e \
  compare-revision-e-bad
compare-revisions: compare-revision-d compare-revision-e

compare-revisions-bad: compare-revision-d-bad compare-revision-e-bad

compare-revision-d compare-revision-e:
	@for lef in $(HANDOFF_DIR.C)/$(TOP).lef $(HANDOFF_DIR.$(if $(filter compare-revision-d,$@),D,E))/$(TOP).lef; do \
	  test -f $$lef || (echo "no $$lef: run make handoff first"; exit 1) || exit 1; \
	done
	mkdir -p build/ref
	$(if $(filter compare-revision-d,$@),$(COMPARE_REVISION_D) $(HANDOFF_DIR.D)/$(TOP).lef --figures build/ref/compare_revisions.json)
	$(if $(filter compare-revision-e,$@),$(COMPARE_REVISION_E) $(HANDOFF_DIR.E)/$(TOP).lef --figures build/ref/compare_revision_e.json)

# The comparison of revision D must fail on two symbol pins of one layer that
# swapped places, and that of revision E on one pin moved by 0.144 um.
compare-revision-d-bad:
	mkdir -p build/ref/bad
	python3 tests/own/mutate.py $(HANDOFF_DIR.D)/$(TOP).lef build/ref/bad/pin_order_swapped.lef --fault pin-order-swapped
	@if $(COMPARE_REVISION_D) build/ref/bad/pin_order_swapped.lef > build/ref/bad/pin_order_swapped.log 2>&1; then \
	  cat build/ref/bad/pin_order_swapped.log; echo "compare_abstracts passed two pins out of order"; exit 1; \
	fi
	@if ! grep -q "order differs" build/ref/bad/pin_order_swapped.log; then \
	  cat build/ref/bad/pin_order_swapped.log; echo "compare_abstracts failed for another cause"; exit 1; \
	fi
	@echo "compare_abstracts fails on two pins out of order:"; cat build/ref/bad/pin_order_swapped.log

compare-revision-e-bad:
	mkdir -p build/ref/bad
	python3 tests/own/mutate.py $(HANDOFF_DIR.E)/$(TOP).lef build/ref/bad/revision_e_pin_moved.lef --fault pin-moved
	@if $(COMPARE_REVISION_E) build/ref/bad/revision_e_pin_moved.lef > build/ref/bad/revision_e_pin_moved.log 2>&1; then \
	  cat build/ref/bad/revision_e_pin_moved.log; echo "compare_abstracts passed revision E with a pin moved"; exit 1; \
	fi
	@if ! grep -q "shapes differ" build/ref/bad/revision_e_pin_moved.log; then \
	  cat build/ref/bad/revision_e_pin_moved.log; echo "compare_abstracts failed for another cause"; exit 1; \
	fi
	@echo "compare_abstracts fails on revision E with a pin moved by 0.144 um:"; \
	  grep -v "^  obstructed now\|^  free now" build/ref/bad/revision_e_pin_moved.log

# SPARE CELLS OF THE FINAL BLOCK
# The map for whoever makes the next metal-only change is generated from the
# final layout into the integration note's folder and committed with it. The
# figures give cells, area, flops, gating, power and chains with and without
# the spares, from the last own checks of the grade.
.PHONY: spare-map spare-figures
SPARE_MAP.C := doc/spare_map.rst
SPARE_MAP.D := doc/spare_map_compact.rst
SPARE_MAP.E := doc/spare_map_1p.rst
spare-map: final
	python3 scripts/spare_map.py $(FLOW_BUILD)/final/$(TOP).def --lef-dir $(LEF_DIR) --out $(SPARE_MAP.$(LAYOUT_REVISION)) \
	  --title "Spare-cell map of revision $(LAYOUT_REVISION)"

spare-figures: final
	python3 scripts/spare_figures.py --def $(FLOW_BUILD)/final/$(TOP).def --instances $(OWN_BUILD)/power/full.instances.tsv \
	  --gating $(OWN_BUILD)/gating_vt.json --figures $(OWN_BUILD)/spare_figures.json

# PICTURE OF THE FINAL BLOCK
# The spare groups are highlighted.
SPARE_PREFIX = $(shell sed -n 's/^export SPARE_PREFIX *= *//p' flow/config.mk)
# PICTURE_SCALE (pixels per um) draws the die alone at that scale.
PICTURE_SCALE ?=
PICTURE_DIE = $(shell awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print $$3 / units, $$4 / units, $$7 / units, $$8 / units; exit}' \
  $(FLOW_BUILD)/final/$(TOP).def)
PICTURE_FINAL_SIZE = $(if $(PICTURE_SCALE),PICTURE_AREA="$(PICTURE_DIE)" \
  PICTURE_WIDTH=$(shell python3 -c 'print(round($(word 3,$(PICTURE_DIE)) * $(PICTURE_SCALE)))'),PICTURE_WIDTH=800)
.PHONY: flow-picture-final flow-picture-pair
flow-picture-final: final
	rm -f $(FLOW_BUILD)/final/$(TOP).png
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_BUILD)/final/$(TOP).def PICTURE_PNG=$(FLOW_BUILD)/final/$(TOP).png \
	  $(PICTURE_FINAL_SIZE) PICTURE_HIGHLIGHT="$(SPARE_PREFIX)*" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1 \
	  || (tail -5 $(FLOW_BUILD)/final/picture.log; exit 1)

# Every revision at one scale, C on the left, for the README. They are drawn
# at twice the size and shrunk, since the viewer leaves out cells that come
# out smaller than a few pixels.
flow-picture-pair:
	for revision in $(REVISIONS); do $(MAKE) --no-print-directory flow-picture-final LAYOUT_REVISION=$$revision PICTURE_SCALE=6.6 || exit 1; done
	python3 scripts/picture_pair.py $(foreach revision,$(REVISIONS),$(REVISION_BUILD.$(revision))/final/$(TOP).png) --shrink 2 \
	  --out build/layouts.png
