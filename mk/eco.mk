# RELEASE 1.4: METAL-ONLY ECO ON RELEASE 1.3'S ROUTED BLOCK
# The frozen design builds release 1.3 in build/flow. The ECO's RTL, model
# and bench are the patches in eco/patches, applied in name order to a copy
# under build/eco/src, which eco/design.json names.
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_DESIGN  := eco/design.json
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := rtl tb model tests/own
ECO_STAGE    = python3 flow/stage.py --stamps $(ECO_FLOW)/stamps
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
BASE_FLOW   := build/flow

# PATCHED SOURCES
# A hunk that does not apply stops the build.
.PHONY: eco-src do-eco-src eco-synth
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
# The base's script and settings, into the ECO's build folder.
eco-synth: eco-src
	$(ECO_STAGE) synth --inputs $(ECO_SRC)/rtl $(ECO_DESIGN) $(FLOW_SDC) $(SYNTH_SCRIPT) flow/cell_counts.py \
	  --values "$(SYNTH_DONT_USE)" "$(SYNTH_STD_LIBS)" $(SYNTH_EXE) --outputs $(ECO_FLOW)/synth/$(TOP).v \
	  -- $(MAKE) --no-print-directory do-synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# THE ROUND
# The change's edits go into a scratch session of the router on the base's
# DEF, and the changed nets' wiring is spliced back into that DEF. The tapped
# nets are held there with their wiring cut round the tap, so the router's
# markers on that wiring alone are listed and not counted: the spliced DEF
# keeps their wiring whole.
ECO_ORFS          = $(subst $(abspath $(FLOW_BUILD)/orfs),$(abspath $(ECO_FLOW)/orfs),$(ORFS))
ECO_ORFS_RESULTS  = $(ECO_FLOW)/orfs/results/asap7/$(TOP)/base
ECO_ORFS_LOGS     = $(ECO_FLOW)/orfs/logs/asap7/$(TOP)/base
ECO_CHANGE       := eco/change.json
ECO_SCRIPTS      := scripts/eco_change.py scripts/eco_layout.py scripts/eco_splice.py scripts/netlist.py

.PHONY: eco-route do-eco-route eco-final do-eco-final eco-timing do-eco-timing eco-description
eco-route: final
	$(ECO_STAGE) route --inputs $(BASE_FLOW)/final/$(TOP).def $(ECO_CHANGE) $(ECO_SCRIPTS) flow/eco_route.tcl flow/keepout.tcl \
	  $(FLOW_SETTINGS) --outputs $(ECO_FLOW)/route/$(TOP).def -- $(MAKE) --no-print-directory do-eco-route

do-eco-route:
	rm -rf $(ECO_FLOW)/route && mkdir -p $(ECO_FLOW)/route
	python3 scripts/eco_change.py edits --change $(ECO_CHANGE) --def $(BASE_FLOW)/final/$(TOP).def \
	  --output $(ECO_FLOW)/route/edits.tcl --nets $(ECO_FLOW)/route/nets.txt --taps $(ECO_FLOW)/route/taps.txt
	ECO_START_DEF=$(abspath $(BASE_FLOW)/final/$(TOP).def) ECO_EDITS=$(abspath $(ECO_FLOW)/route/edits.tcl) \
	  ECO_DIR=$(abspath $(ECO_FLOW)/route) $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=eco_route > /dev/null
	test -f $(ECO_FLOW)/route/taps.txt
	python3 tools/check_route.py $(ECO_FLOW)/route/route_drc.rpt --log $(ECO_ORFS_LOGS)/eco_route.log \
	  --held $$(cat $(ECO_FLOW)/route/taps.txt)
	python3 scripts/eco_splice.py $(BASE_FLOW)/final/$(TOP).def $(ECO_FLOW)/route/scratch.def \
	  --nets $(ECO_FLOW)/route/nets.txt --output $(ECO_FLOW)/route/$(TOP).def --summary $(ECO_FLOW)/route/splice.json \
	  > $(ECO_FLOW)/route/splice.txt; status=$$?; cat $(ECO_FLOW)/route/splice.txt; exit $$status

# DATABASE, NETLIST AND GDS
# The base's fill stays, so the ECO's final DEF is the spliced one.
eco-final: eco-route
	$(ECO_STAGE) final --inputs $(ECO_FLOW)/route/$(TOP).def $(BASE_FLOW)/final/$(TOP).sdc flow/eco_final.tcl \
	  $(FLOW_SETTINGS) --outputs $(ECO_FLOW)/final/$(TOP).def $(ECO_FLOW)/final/$(TOP).gds \
	  -- $(MAKE) --no-print-directory do-eco-final

do-eco-final:
	rm -rf $(ECO_ORFS_RESULTS) && mkdir -p $(ECO_ORFS_RESULTS) $(ECO_FLOW)/final
	cp $(ECO_FLOW)/route/$(TOP).def $(ECO_ORFS_RESULTS)/6_final.def
	cp $(BASE_FLOW)/final/$(TOP).sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_final.tcl) RUN_LOG_NAME_STEM=eco_final > /dev/null
	$(ECO_ORFS) do-gds > $(ECO_FLOW)/final/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/final/gds.log; exit 1)
	for kind in odb def gds v sdc; do cp $(ECO_ORFS_RESULTS)/6_final.$$kind $(ECO_FLOW)/final/$(TOP).$$kind; done

# TIMING OF THE ROUND
# Both modes at both corners on extracted parasitics. The change's endpoints
# are timed in the mode that uses them: the flop's D and the read data's bit 3
# in func, the next scan input in shift.
ECO_FUNC_ENDPOINTS  = spare_g15_flop0/D u_csr.resp_rdata_q\\[3\\]$$_DFF_P_/D
ECO_SHIFT_ENDPOINTS = spare_g15_flop1/SI spare_g15_flop0/SI

eco-timing: eco-final
	$(ECO_STAGE) timing --inputs $(ECO_FLOW)/final/$(TOP).odb $(BASE_FLOW)/final/$(TOP).sdc $(SHIFT_SDC) \
	  flow/eco_timing.tcl $(TREE_SETTINGS) --values "$(ECO_FUNC_ENDPOINTS)" "$(ECO_SHIFT_ENDPOINTS)" \
	  --outputs $(ECO_FLOW)/timing/func.txt $(ECO_FLOW)/timing/shift.txt -- $(MAKE) --no-print-directory do-eco-timing

do-eco-timing:
	rm -rf $(ECO_FLOW)/timing && mkdir -p $(ECO_FLOW)/timing
	cp $(SHIFT_SDC) $(ECO_ORFS_RESULTS)/6_shift.sdc
	ECO_MODE=func ECO_SDC=6_final.sdc ECO_ENDPOINTS='$(ECO_FUNC_ENDPOINTS)' ECO_DIR=$(abspath $(ECO_FLOW))/timing \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=eco_timing_func > /dev/null
	ECO_MODE=shift ECO_SDC=6_shift.sdc ECO_ENDPOINTS='$(ECO_SHIFT_ENDPOINTS)' ECO_DIR=$(abspath $(ECO_FLOW))/timing \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=eco_timing_shift > /dev/null
	cat $(ECO_FLOW)/timing/func.txt $(ECO_FLOW)/timing/shift.txt

# DESIGN DESCRIPTION
# Measured on the base's routed DEF before the change, and reviewed against
# the patched RTL's synthesized cone; the file is kept in eco/.
ECO_DESCRIBE = python3 scripts/eco_change.py describe --def $(BASE_FLOW)/final/$(TOP).def \
  --base-netlist $(BASE_FLOW)/final/$(TOP).v --patched-netlist $(ECO_FLOW)/synth/$(TOP).v

eco-description: final eco-synth
	$(ECO_DESCRIBE) --change $(ECO_CHANGE) --output eco/description.rst

# The review must fail when a source of the bit's next state is left out.
.PHONY: eco-description-bad
eco-description-bad: final eco-synth
	mkdir -p $(ECO_BUILD)/bad
	python3 -c 'import json; d = json.load(open("$(ECO_CHANGE)")); d["review"][0][2].remove("_2261_"); \
	  json.dump(d, open("$(ECO_BUILD)/bad/change_source_missing.json", "w"))'
	@if $(ECO_DESCRIBE) --change $(ECO_BUILD)/bad/change_source_missing.json --output $(ECO_BUILD)/bad/description.rst \
	    > $(ECO_BUILD)/bad/description.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/description.log; echo "the review passed a change without a source"; exit 1; \
	fi
	@grep -q "differ from the patched cone" $(ECO_BUILD)/bad/description.log \
	  || (cat $(ECO_BUILD)/bad/description.log; echo "the review failed for another cause"; exit 1)
	@echo "the review fails on a change without a source:"; grep FAIL $(ECO_BUILD)/bad/description.log

# THE BASE IS RELEASE 1.3
# The frozen design must still build release 1.3's final DEF, byte for byte.
ECO_BASE_SUM := eco/release_1_3_def.sha256

.PHONY: eco-base-check
eco-base-check: final
	sha256sum --check --strict $(ECO_BASE_SUM)

# SIGN-OFF OF THE ECO
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco-signoff eco-signoff-run
eco-signoff: eco-base-check eco-synth eco-timing
	$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory eco-own-checks-bad
	$(MAKE) --no-print-directory eco-check-floorplan
	$(MAKE) --no-print-directory eco-check-floorplan-bad
	$(MAKE) --no-print-directory eco-description-bad
	$(MAKE) --no-print-directory eco-masks
	$(MAKE) --no-print-directory eco-masks-bad

eco-signoff-run: eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# OWN CHECKS ON THE ECO LAYOUT
# The base's checks with the patched design and bench. The four-state check
# takes the patched copy of its bench, which also reads STATUS after reset.
ECO_OWN = OWN_BUILD=$(ECO_BUILD)/own OWN_DEF=$(ECO_FLOW)/final/$(TOP).def OWN_NETLIST=$(ECO_FLOW)/final/$(TOP).v \
  OWN_PLACED_DEF=$(BASE_FLOW)/place/$(TOP).def OWN_DESIGN=$(ECO_DESIGN) OWN_BENCH=$(ECO_SRC)/tb/$(TOP)_tb.sv \
  OWN_X_CHECK="python3 scripts/x_check.py --netlist $(ECO_FLOW)/final/$(TOP).v --simulator $(OWN_SIMULATOR) \
    --design $(ECO_DESIGN) --bench $(ECO_SRC)/tests/own/x_check_tb.sv --work $(ECO_BUILD)/own/x_check \
    --figures $(ECO_BUILD)/own/x_check.json"

.PHONY: eco-own-checks eco-own-checks-bad eco-check-floorplan
eco-own-checks: eco-final eco-src
	$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# The base's bad inputs, and the ECO layout with the bit's reset tied off,
# whose STATUS read after reset must fail the four-state check.
eco-own-checks-bad: eco-final eco-src
	$(MAKE) --no-print-directory own-checks-bad $(ECO_OWN)
	mkdir -p $(ECO_BUILD)/own/bad
	python3 tests/own/mutate.py $(ECO_FLOW)/final/$(TOP).v $(ECO_BUILD)/own/bad/status_unreset.v \
	  --fault gate-input-low --pin spare_g15_nor1/A
	@if python3 scripts/x_check.py --no-rtl --netlist $(ECO_BUILD)/own/bad/status_unreset.v \
	    --bench $(ECO_SRC)/tests/own/x_check_tb.sv --simulator $(OWN_SIMULATOR) --work $(ECO_BUILD)/own/bad/x_check_status \
	    --figures $(ECO_BUILD)/own/bad/x_check_status.json > $(ECO_BUILD)/own/bad/x_check_status.log 2>&1; then \
	  cat $(ECO_BUILD)/own/bad/x_check_status.log; echo "x_check passed a STATUS bit without its reset"; exit 1; \
	fi
	@grep -q "netlist: STATUS read data" $(ECO_BUILD)/own/bad/x_check_status.log \
	  || (cat $(ECO_BUILD)/own/bad/x_check_status.log; echo "x_check failed for another cause"; exit 1)
	@echo "x_check fails on the bit without its reset:"; grep "STATUS" $(ECO_BUILD)/own/bad/x_check_status.log

# The floorplan check takes the change's spare cells as in use, and gives the
# groups left whole and the reach after the change as figures.
eco-check-floorplan: eco-final
	$(CHECK_FLOORPLAN) $(ECO_FLOW)/final/$(TOP).def --used-spares $(ECO_CHANGE)

# A spare cell put to use that the change does not list must fail the check.
.PHONY: eco-check-floorplan-bad
eco-check-floorplan-bad: eco-final
	mkdir -p $(ECO_BUILD)/bad
	python3 tests/flow/mutate_def.py $(ECO_FLOW)/final/$(TOP).def $(ECO_BUILD)/bad/spare_unlisted.def \
	  --mutation spare-unlisted
	@if $(CHECK_FLOORPLAN) $(ECO_BUILD)/bad/spare_unlisted.def --used-spares $(ECO_CHANGE) \
	    > $(ECO_BUILD)/bad/spare_unlisted.log; then \
	  echo "check_floorplan passed a spare cell in use off the change's list"; exit 1; \
	fi
	@grep "^FAIL" $(ECO_BUILD)/bad/spare_unlisted.log | grep -q "spare cells in use" \
	  || (grep FAIL $(ECO_BUILD)/bad/spare_unlisted.log; echo "check_floorplan failed on another item"; exit 1)
	@echo "check_floorplan fails on a spare cell in use off the list:"; grep FAIL $(ECO_BUILD)/bad/spare_unlisted.log

# PORT ARCS AGAINST RELEASE 1.3
# The change touches no path to the symbol port, so the hand-off models of
# both layouts must give the same arcs. 1.3's come from its commit, built by
# make compare-abstract ABSTRACT_REF=47fc1cc. Arcs may differ by 0.01 ps,
# the models' printing step: run r28 found 47 of 257 at SS and 18 at FF one
# step slower, the extraction of the new wires being the likely cause.
ECO_REF_HANDOFF = build/ref/47fc1cc/build/handoff

.PHONY: eco-port-arcs
eco-port-arcs:
	@for corner in SS FF; do \
	  python3 scripts/port_arcs.py 1.3_$$corner=$(ECO_REF_HANDOFF)/$(TOP)_$$corner.lib \
	    1.4_$$corner=$(HANDOFF_DIR)/$(TOP)_$$corner.lib --equal --tolerance 0.01 --json $(ECO_BUILD)/port_arcs_$$corner.json || exit 1; \
	done

# PATCHED BENCH, HAND MUTANTS AND MODEL
.PHONY: eco-hand-mutants
eco-hand-mutants: eco-src
	python3 eco/hand_mutants.py

# PICTURE OF THE ECO LAYOUT
# The spare cells in use are drawn apart from the unused ones.
.PHONY: eco-picture
eco-picture: eco-final
	rm -f $(ECO_FLOW)/final/$(TOP).png
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_FLOW)/final/$(TOP).def PICTURE_PNG=$(ECO_FLOW)/final/$(TOP).png \
	  PICTURE_WIDTH=800 PICTURE_HIGHLIGHT="$(SPARE_PREFIX)*" \
	  PICTURE_USED="$$(python3 -c 'import json; print(" ".join(c["inst"] for c in json.load(open("$(ECO_CHANGE)"))["cells"] if c["inst"].startswith("$(SPARE_PREFIX)")))')" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/final/picture.log 2>&1 \
	  || (tail -5 $(ECO_FLOW)/final/picture.log; exit 1)

# The two groups in use and the CSR logic between them, x 25 to 60 um and
# y 45 to 70 um of the die.
.PHONY: eco-picture-detail
eco-picture-detail: eco-final
	rm -f $(ECO_FLOW)/final/detail.png
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_FLOW)/final/$(TOP).def PICTURE_PNG=$(ECO_FLOW)/final/detail.png \
	  PICTURE_WIDTH=800 PICTURE_AREA="25 45 60 70" PICTURE_HIGHLIGHT="$(SPARE_PREFIX)*" \
	  PICTURE_USED="$$(python3 -c 'import json; print(" ".join(c["inst"] for c in json.load(open("$(ECO_CHANGE)"))["cells"] if c["inst"].startswith("$(SPARE_PREFIX)")))')" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/final/picture_detail.log 2>&1 \
	  || (tail -5 $(ECO_FLOW)/final/picture_detail.log; exit 1)

# MASKS CHANGED
# Each GDS layer of the two layouts is compared, shape for shape.
.PHONY: eco-masks
eco-masks: eco-final
	$(PYTHON_EXE) scripts/compare_masks.py $(BASE_FLOW)/final/$(TOP).gds $(ECO_FLOW)/final/$(TOP).gds \
	  --top $(TOP) --json $(ECO_BUILD)/masks.json

# A GDS with a stretch of M6 added must fail the comparison on M6.
.PHONY: eco-masks-bad
eco-masks-bad: eco-final
	mkdir -p $(ECO_BUILD)/bad
	$(PYTHON_EXE) tests/own/mutate_gds.py $(ECO_FLOW)/final/$(TOP).gds $(ECO_BUILD)/bad/m6_shape_added.gds \
	  --top $(TOP) --fault m6-shape-added
	@if $(PYTHON_EXE) scripts/compare_masks.py $(BASE_FLOW)/final/$(TOP).gds $(ECO_BUILD)/bad/m6_shape_added.gds \
	    --top $(TOP) > $(ECO_BUILD)/bad/masks.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/masks.log; echo "compare_masks passed an added M6 shape"; exit 1; \
	fi
	@grep -q "^FAIL  M6 " $(ECO_BUILD)/bad/masks.log || (cat $(ECO_BUILD)/bad/masks.log; echo "compare_masks failed for another cause"; exit 1)
	@echo "compare_masks fails on an added M6 shape:"; grep "^FAIL" $(ECO_BUILD)/bad/masks.log

# SPARE FIGURES OF THE ECO LAYOUT
# From the last ECO own checks, as make spare-figures gives them for the base.
.PHONY: eco-spare-figures
eco-spare-figures: eco-final
	python3 scripts/spare_figures.py --def $(ECO_FLOW)/final/$(TOP).def --instances $(ECO_BUILD)/own/power/full.instances.tsv \
	  --gating $(ECO_BUILD)/own/gating_vt.json --figures $(ECO_BUILD)/own/spare_figures.json

# The patched model's tests of the STATUS reference.
.PHONY: eco-model-test
eco-model-test: eco-src
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'

# The fast model of the ECO layout in place of its slow one must fail.
.PHONY: eco-port-arcs-bad
eco-port-arcs-bad:
	mkdir -p $(ECO_BUILD)/bad
	@if python3 scripts/port_arcs.py 1.3_SS=$(ECO_REF_HANDOFF)/$(TOP)_SS.lib 1.4_FF=$(HANDOFF_DIR)/$(TOP)_FF.lib \
	    --equal --tolerance 0.01 > $(ECO_BUILD)/bad/port_arcs.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/port_arcs.log; echo "port_arcs passed a fast model against a slow one"; exit 1; \
	fi
	@grep -q "arcs differ" $(ECO_BUILD)/bad/port_arcs.log || (cat $(ECO_BUILD)/bad/port_arcs.log; echo "port_arcs failed for another cause"; exit 1)
	@echo "port_arcs fails on a fast model against a slow one:"; grep FAIL $(ECO_BUILD)/bad/port_arcs.log
