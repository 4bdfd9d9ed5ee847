# RELEASE 1.2: FUNCTIONAL ECO ON RELEASE 1.1'S ROUTED BLOCK
# The frozen design (rtl/, tb/, model/, the flow) builds release 1.1 as it
# stands. The ECO's RTL, model and bench are the patches in eco/patches,
# applied in name order to a copy under build/eco/src; eco/design.json names
# that copy. Include this file after the flow's variables are set.
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_DESIGN  := eco/design.json
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := rtl tb model tests/own
ECO_STAGE    = python3 flow/stage.py --stamps $(ECO_FLOW)/stamps
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth do-eco-src

# PATCHED SOURCES
# A hunk that does not apply stops the build.
eco-src:
	$(ECO_STAGE) src --inputs $(ECO_COPIED) $(ECO_PATCHES) --outputs $(ECO_SRC)/applied.txt -- $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/own $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_SRC)/applied.txt

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base, into the ECO's build folder.
eco-synth: eco-src
	$(ECO_STAGE) synth --inputs $(ECO_SRC)/rtl $(ECO_DESIGN) $(FLOW_SDC) $(SYNTH_SCRIPT) flow/cell_counts.py \
	  --values "$(SYNTH_DONT_USE)" "$(SYNTH_STD_LIBS)" $(SYNTH_EXE) --outputs $(ECO_FLOW)/synth/$(TOP).v \
	  -- $(MAKE) --no-print-directory do-synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# THE ECO ROUND
# The round starts from the base's final database in build/flow and runs in
# an ORFS work folder of its own, with the base's settings.
BASE_FLOW        := build/flow
ECO_ORFS          = $(subst $(abspath $(FLOW_BUILD)/orfs),$(abspath $(ECO_FLOW)/orfs),$(ORFS))
ECO_ORFS_RESULTS  = $(ECO_FLOW)/orfs/results/asap7/$(TOP)/base
ECO_ORFS_REPORTS  = $(ECO_FLOW)/orfs/reports/asap7/$(TOP)/base
ECO_ORFS_LOGS     = $(ECO_FLOW)/orfs/logs/asap7/$(TOP)/base

.PHONY: eco-round eco-final do-eco-round do-eco-final
eco-round: eco-synth final
	$(ECO_STAGE) round --inputs $(BASE_FLOW)/final/$(TOP).odb $(BASE_FLOW)/final/$(TOP).sdc \
	  $(BASE_FLOW)/synth/$(TOP).v $(ECO_FLOW)/synth/$(TOP).v scripts/eco_cones.py scripts/netlist.py \
	  flow/eco_function.tcl $(TREE_SETTINGS) --outputs $(ECO_FLOW)/round/$(TOP).odb -- $(MAKE) --no-print-directory do-eco-round

do-eco-round:
	rm -rf $(ECO_FLOW)/round && mkdir -p $(ECO_FLOW)/round $(ECO_ORFS_RESULTS)
	python3 scripts/eco_cones.py --base $(BASE_FLOW)/synth/$(TOP).v --patched $(ECO_FLOW)/synth/$(TOP).v \
	  --edits $(ECO_FLOW)/round/edits.tcl --summary $(ECO_FLOW)/round/cones.json
	cp $(BASE_FLOW)/final/$(TOP).odb $(ECO_ORFS_RESULTS)/6_release.odb
	cp $(BASE_FLOW)/final/$(TOP).sdc $(ECO_ORFS_RESULTS)/6_release.sdc
	ECO_START_ODB=6_release.odb ECO_START_SDC=6_release.sdc ECO_EDITS=$(abspath $(ECO_FLOW))/round/edits.tcl \
	  ECO_DIR=$(abspath $(ECO_FLOW))/round $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) \
	  RUN_LOG_NAME_STEM=5_5_eco_function
	python3 tools/check_route.py $(ECO_ORFS_REPORTS)/5_eco_function_drc.rpt --log $(ECO_ORFS_LOGS)/5_5_eco_function.log
	cp $(ECO_ORFS_RESULTS)/5_route.odb $(ECO_FLOW)/round/$(TOP).odb

# FILL CHECK, REPORT AND GDS
eco-final: eco-round
	$(ECO_STAGE) final --inputs $(ECO_FLOW)/round/$(TOP).odb $(BASE_FLOW)/final/$(TOP).sdc flow/final_rc.tcl \
	  scripts/eco_nets.py $(TREE_SETTINGS) --outputs $(ECO_FLOW)/final/$(TOP).def $(ECO_FLOW)/final/$(TOP).gds \
	  -- $(MAKE) --no-print-directory do-eco-final

do-eco-final:
	cp $(ECO_FLOW)/round/$(TOP).odb $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(BASE_FLOW)/final/$(TOP).sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FLOW)/final
	for kind in odb def gds v sdc; do cp $(ECO_ORFS_RESULTS)/6_final.$$kind $(ECO_FLOW)/final/$(TOP).$$kind; done
	python3 scripts/eco_nets.py $(BASE_FLOW)/final/$(TOP).def $(ECO_FLOW)/final/$(TOP).def \
	  --summary $(ECO_FLOW)/round/summary.txt --json $(ECO_FLOW)/final/nets.json > $(ECO_FLOW)/final/nets.txt

# OWN CHECKS ON THE ECO LAYOUT
# The same checks as on the base, with the patched bench's workload and the
# four-state check's item for the symbol port.
ECO_X_FLAGS = --zero-output --bench $(ECO_SRC)/tests/own/x_check_tb.sv
ECO_OWN = OWN_BUILD=$(ECO_BUILD)/own OWN_DEF=$(ECO_FLOW)/final/$(TOP).def OWN_NETLIST=$(ECO_FLOW)/final/$(TOP).v \
  OWN_PLACED_DEF=$(BASE_FLOW)/place/$(TOP).def OWN_DESIGN=$(ECO_DESIGN) OWN_BENCH=$(ECO_SRC)/tb/witherite_psm_tb.sv \
  OWN_X_FLAGS="$(ECO_X_FLAGS)"

.PHONY: eco-own-checks eco-own-checks-bad eco-check-floorplan
eco-own-checks: eco-final
	$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# The symbol port's item must also fail on the frozen RTL and release 1.1's
# netlist, which hold the last word.
eco-own-checks-bad: eco-final
	$(MAKE) --no-print-directory own-checks-bad $(ECO_OWN)
	mkdir -p $(ECO_BUILD)/own/bad
	@if python3 scripts/x_check.py $(ECO_X_FLAGS) --design design.json --netlist $(BASE_FLOW)/final/$(TOP).v \
	    --simulator $(OWN_SIMULATOR) --work $(ECO_BUILD)/own/bad/x_check_zero \
	    --figures $(ECO_BUILD)/own/bad/x_check_zero.json > $(ECO_BUILD)/own/bad/x_check_zero.log 2>&1; then \
	  cat $(ECO_BUILD)/own/bad/x_check_zero.log; echo "x_check passed the symbol port of release 1.1"; exit 1; \
	fi
	@if grep -q "could not run" $(ECO_BUILD)/own/bad/x_check_zero.log; then \
	  cat $(ECO_BUILD)/own/bad/x_check_zero.log; echo "x_check could not run on release 1.1"; exit 1; \
	fi
	@echo "x_check fails on release 1.1's symbol port:"; grep "FAIL" $(ECO_BUILD)/own/bad/x_check_zero.log

eco-check-floorplan: eco-final
	$(CHECK_FLOORPLAN) $(ECO_FLOW)/final/$(TOP).def

# PICTURE OF THE ECO LAYOUT
# The cells that the ECO added are highlighted.
.PHONY: eco-picture
eco-picture: eco-final
	rm -f $(ECO_FLOW)/final/$(TOP).png
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_FLOW)/final/$(TOP).def PICTURE_PNG=$(ECO_FLOW)/final/$(TOP).png \
	  PICTURE_WIDTH=800 PICTURE_HIGHLIGHT="eco12_*" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/final/picture.log 2>&1 \
	  || (tail -5 $(ECO_FLOW)/final/picture.log; exit 1)

# BAD INPUT OF THE CONE SEARCH
# With the frozen RTL's netlist given as the patched one, no cone differs and
# the search must stop.
.PHONY: eco-cones-bad
eco-cones-bad: synth
	mkdir -p $(ECO_BUILD)/bad
	@if python3 scripts/eco_cones.py --base $(BASE_FLOW)/synth/$(TOP).v --patched $(BASE_FLOW)/synth/$(TOP).v \
	    --edits $(ECO_BUILD)/bad/edits.tcl --summary $(ECO_BUILD)/bad/cones.json > $(ECO_BUILD)/bad/cones.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/cones.log; echo "eco_cones found a change between equal netlists"; exit 1; \
	fi
	@grep -q "^FAIL: the patched netlist changes no cone" $(ECO_BUILD)/bad/cones.log \
	  || (cat $(ECO_BUILD)/bad/cones.log; echo "eco_cones stopped for another reason"; exit 1)
	@echo "eco_cones stops on equal netlists:"; cat $(ECO_BUILD)/bad/cones.log

# BAD INPUT OF THE ROUND
# The round refuses a layout with design-rule violations left. With a 100 ps
# slew limit added to the start's constraints, the start cells' own nets,
# which the round may not touch, break it, and the round must stop.
ECO_BAD_FLOW     = $(ECO_BUILD)/bad/round
ECO_BAD_ORFS     = $(subst $(abspath $(FLOW_BUILD)/orfs),$(abspath $(ECO_BAD_FLOW)/orfs),$(ORFS))
ECO_BAD_RESULTS  = $(ECO_BAD_FLOW)/orfs/results/asap7/$(TOP)/base

.PHONY: eco-round-bad
eco-round-bad: eco-round
	rm -rf $(ECO_BAD_FLOW) && mkdir -p $(ECO_BAD_RESULTS)
	cp $(BASE_FLOW)/final/$(TOP).odb $(ECO_BAD_RESULTS)/6_release.odb
	cp $(BASE_FLOW)/final/$(TOP).sdc $(ECO_BAD_RESULTS)/6_release.sdc
	echo "set_max_transition 100 [current_design]" >> $(ECO_BAD_RESULTS)/6_release.sdc
	@if ECO_START_ODB=6_release.odb ECO_START_SDC=6_release.sdc ECO_EDITS=$(abspath $(ECO_FLOW))/round/edits.tcl \
	    ECO_DIR=$(abspath $(ECO_BAD_FLOW)) $(ECO_BAD_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) \
	    RUN_LOG_NAME_STEM=5_5_eco_function > $(ECO_BAD_FLOW)/round.log 2>&1; then \
	  echo "the round passed a layout with a 100 ps slew limit"; exit 1; \
	fi
	@grep -q "ECO left [1-9][0-9]* slew" $(ECO_BAD_FLOW)/orfs/logs/asap7/$(TOP)/base/5_5_eco_function.log \
	  || (tail -5 $(ECO_BAD_FLOW)/round.log; echo "the round stopped for another reason"; exit 1)
	@echo "the round refuses a layout with slew violations left:"
	@grep "ECO left" $(ECO_BAD_FLOW)/orfs/logs/asap7/$(TOP)/base/5_5_eco_function.log
