# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure, on the final layout
# by default. OWN_STAGE=place runs them on the placed layout. Include this file
# after TOP, FLOW_BUILD, ASAP7_DIR and MACRO_LEFS are set, since the rules'
# prerequisites name them.

# SPEED GRADES
# One layout is signed off at two grades, and GRADE=1125 or GRADE=1250 picks
# one. The grade gives the period of clk to every tool that reads the
# functional constraints and to the bench's power runs, and bounds the
# full-load power at release 1.1's 10% below 12.354 mW, scaled with the rate
# at 1.25 GHz (11.12 x 1.25 / 1.125).
GRADES := 1125 1250
GRADE  ?= 1125
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), and must be one of $(GRADES))
endif

GRADE_PERIOD_PS.1125   := 888.889
GRADE_PERIOD_NS.1125   := 0.888889
GRADE_MAX_FULL_MW.1125 := 11.12

GRADE_PERIOD_PS.1250   := 800
GRADE_PERIOD_NS.1250   := 0.8
GRADE_MAX_FULL_MW.1250 := 12.356

# The configuration of each layout revision at each grade
GRADE_CONFIG.C.1125 := signoff/$(TOP).toml
GRADE_CONFIG.C.1250 := signoff/$(TOP)_1250.toml
GRADE_CONFIG.D.1125 := signoff/$(TOP)_compact.toml
GRADE_CONFIG.D.1250 := signoff/$(TOP)_compact_1250.toml
GRADE_CONFIG.E.1125 := signoff/$(TOP)_1p.toml
GRADE_CONFIG.E.1250 := signoff/$(TOP)_1p_1250.toml
GRADE_CONFIG.1125    = $(GRADE_CONFIG.$(LAYOUT_REVISION).1125)
GRADE_CONFIG.1250    = $(GRADE_CONFIG.$(LAYOUT_REVISION).1250)

OWN_PERIOD_PS   = $(GRADE_PERIOD_PS.$(GRADE))
OWN_PERIOD_NS   = $(GRADE_PERIOD_NS.$(GRADE))
OWN_MAX_FULL_MW = $(GRADE_MAX_FULL_MW.$(GRADE))
OWN_GRADE_ENV   = CLK_PERIOD_PS=$(OWN_PERIOD_PS)

# Each layout revision has its own folder.
OWN_ROOT.C    := build/own
OWN_ROOT.D    := build/own_d
OWN_ROOT.E    := build/own_e
OWN_ROOT      := $(OWN_ROOT.$(LAYOUT_REVISION))
OWN_BUILD     := $(OWN_ROOT)/$(GRADE)
OWN_STAGE     ?= final
OWN_DEF       ?= $(FLOW_BUILD)/$(OWN_STAGE)/$(TOP).def
OWN_FLOORPLAN ?= $(FLOW_BUILD)/scan_insert/$(TOP).def
OWN_SDC       ?= constraints/func.sdc
OWN_SIMULATOR ?= tools/simulate.py

# The netlist is the one that the flow's final step writes with the DEF. At any
# other stage it is written from the DEF, since a netlist left beside it may be
# older.
OWN_FLOW_NETLIST = $(if $(filter final,$(OWN_STAGE)),$(wildcard $(FLOW_BUILD)/final/$(TOP).v))
OWN_NETLIST     ?= $(if $(OWN_FLOW_NETLIST),$(OWN_FLOW_NETLIST),$(OWN_BUILD)/netlist/$(OWN_STAGE)/$(TOP).v)

OWN_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

OWN_DESIGN    ?= $(DESIGN_FILE)
OWN_BENCH     ?= tb/witherite_psm_tb.sv

OWN_SCAN_FLUSH = python3 scripts/scan_flush.py --netlist $(OWN_NETLIST) --simulator $(OWN_SIMULATOR) \
                   --models $(MACRO_MODELS) --work $(OWN_BUILD)/scan_flush --figures $(OWN_BUILD)/scan_flush.json
OWN_X_CHECK    = python3 scripts/x_check.py --netlist $(OWN_NETLIST) --simulator $(OWN_SIMULATOR) --design $(OWN_DESIGN) \
                   --models $(MACRO_MODELS) --work $(OWN_BUILD)/x_check --figures $(OWN_BUILD)/x_check.json
OWN_GATING_VT  = python3 scripts/gating_vt.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --figures $(OWN_BUILD)/gating_vt.json
OWN_KEEPOUT    = python3 scripts/keepout_routes.py --def $(OWN_DEF) --floorplan $(OWN_FLOORPLAN) \
                   --settings flow/config.mk --settings $(REVISION_SETTINGS) --figures $(OWN_BUILD)/keepout_routes.json
OWN_CLOCKS     = $(OWN_GRADE_ENV) python3 scripts/clock_trees.py --def $(OWN_DEF) --floorplan $(OWN_FLOORPLAN) \
                   --sdc $(OWN_SDC) --work $(OWN_BUILD)/clock_trees --figures $(OWN_BUILD)/clock_trees.json
OWN_POWER      = $(OWN_GRADE_ENV) python3 scripts/power_ratios.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) \
                   --sdc $(OWN_SDC) --period-ns $(OWN_PERIOD_NS) --max-full $(OWN_MAX_FULL_MW) \
                   --simulator $(OWN_SIMULATOR) --bench $(OWN_BENCH) --models $(MACRO_MODELS) --instances $(OWN_BUILD)/power/full.instances.tsv \
                   --work $(OWN_BUILD)/power --figures $(OWN_BUILD)/power_ratios.json
OWN_BREAKDOWN  = python3 scripts/power_breakdown.py --instances $(OWN_BUILD)/power/full.instances.tsv \
                   --netlist $(OWN_NETLIST) --json $(OWN_BUILD)/power_breakdown.json

.PHONY: own-checks own-checks-bad own-scan-flush own-x-check own-gating-vt own-keepout own-clock-trees own-power \
  own-power-breakdown own-port-arcs own-port-arcs-bad

# Every check runs, and the target fails if any of them did.
own-checks: $(OWN_NETLIST)
	@failed=""; \
	$(OWN_SCAN_FLUSH) || failed="$$failed scan_flush"; \
	$(OWN_X_CHECK) || failed="$$failed x_check"; \
	$(OWN_GATING_VT) || failed="$$failed gating_vt"; \
	$(OWN_KEEPOUT) || failed="$$failed keepout_routes"; \
	$(OWN_CLOCKS) || failed="$$failed clock_trees"; \
	$(OWN_POWER) || failed="$$failed power_ratios"; \
	$(OWN_BREAKDOWN) || failed="$$failed power_breakdown"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-scan-flush: $(OWN_NETLIST)
	$(OWN_SCAN_FLUSH)

own-x-check: $(OWN_NETLIST)
	$(OWN_X_CHECK)

own-gating-vt: $(OWN_NETLIST)
	$(OWN_GATING_VT)

own-keepout:
	$(OWN_KEEPOUT)

own-clock-trees:
	$(OWN_CLOCKS)

own-power: $(OWN_NETLIST)
	$(OWN_POWER)
	$(OWN_BREAKDOWN)

# The breakdown of the last power check's full-load run by unit and kind.
own-power-breakdown: $(OWN_NETLIST)
	$(OWN_BREAKDOWN)

# PORT ARCS OF THE HAND-OFF MODELS
# Each model's port arcs against what the grade's period leaves the block past
# the constraints' outside delays and uncertainty: clock-to-output of the
# symbol, ready and AXI4-Lite outputs, setup of the payload and AXI4-Lite
# inputs.
OWN_PORT_ARCS = python3 scripts/port_arcs.py $(foreach corner,SS FF,$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                  --period-ps $(OWN_PERIOD_PS)

own-port-arcs:
	mkdir -p $(OWN_BUILD)
	$(OWN_PORT_ARCS) --json $(OWN_BUILD)/port_arcs.json

$(OWN_BUILD)/netlist/$(OWN_STAGE)/$(TOP).v: $(OWN_DEF)
	mkdir -p $(dir $@)
	OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(abspath $<) OWN_NETLIST_OUT=$(abspath $@) OWN_SPEF_OUT= \
	  openroad -exit -no_init scripts/power_prepare.tcl > $(dir $@)write.log 2>&1 \
	  || (tail -5 $(dir $@)write.log; exit 1)

# BAD INPUTS
# Each check must fail on an input with one planted fault, and fail by
# judging it, not by being unable to run.
OWN_BAD        = $(OWN_BUILD)/bad
OWN_PLACED_DEF ?= $(FLOW_BUILD)/place/$(TOP).def

define own_expect_failure
	@if $(2) > $(OWN_BAD)/$(1).log 2>&1; then \
	  cat $(OWN_BAD)/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	fi; \
	if grep -q "could not run" $(OWN_BAD)/$(1).log; then \
	  cat $(OWN_BAD)/$(1).log; echo "$(1) could not run on its bad input"; exit 1; \
	fi; \
	echo "$(1) fails on its bad input:"; grep "FAIL" $(OWN_BAD)/$(1).log
endef

own-checks-bad: $(OWN_NETLIST)
	mkdir -p $(OWN_BAD)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/scan_enable_stuck.v --fault scan-enable-stuck
	$(call own_expect_failure,scan_flush,python3 scripts/scan_flush.py --netlist $(OWN_BAD)/scan_enable_stuck.v \
	  --simulator $(OWN_SIMULATOR) --models $(MACRO_MODELS) --work $(OWN_BAD)/scan_flush --figures $(OWN_BAD)/scan_flush.json)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/output_floating.v --fault output-floating
	$(call own_expect_failure,x_check,python3 scripts/x_check.py --no-rtl --design $(OWN_DESIGN) --models $(MACRO_MODELS) --netlist $(OWN_BAD)/output_floating.v \
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/x_check --figures $(OWN_BAD)/x_check.json)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/sym_data_unmasked.v --fault sym-data-unmasked
	$(call own_expect_failure,x_check_sym_data,python3 scripts/x_check.py --no-rtl --design $(OWN_DESIGN) --models $(MACRO_MODELS) --netlist $(OWN_BAD)/sym_data_unmasked.v \
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/x_check_sym_data --figures $(OWN_BAD)/x_check_sym_data.json)
	@grep "netlist: sym_data " $(OWN_BAD)/x_check_sym_data.log || (echo "x_check did not fault sym_data"; exit 1)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/strobe_error_open.v --fault data-open --register strobe_error_q
	$(call own_expect_failure,x_check_status,python3 scripts/x_check.py --no-rtl --design $(OWN_DESIGN) --models $(MACRO_MODELS) --netlist $(OWN_BAD)/strobe_error_open.v \
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/x_check_status --figures $(OWN_BAD)/x_check_status.json)
	@grep "netlist: STATUS read data " $(OWN_BAD)/x_check_status.log || (echo "x_check did not fault the STATUS read"; exit 1)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/clock_gates_bypassed.v --fault clock-gates-bypassed
	$(call own_expect_failure,clock_gated_share,python3 scripts/gating_vt.py \
	  --netlist $(OWN_BAD)/clock_gates_bypassed.v --def $(OWN_DEF) --figures $(OWN_BAD)/gating.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/all_slvt.def --fault all-slvt
	$(call own_expect_failure,slvt_share,python3 scripts/gating_vt.py --netlist $(OWN_NETLIST) \
	  --def $(OWN_BAD)/all_slvt.def --figures $(OWN_BAD)/slvt.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/wire_in_keepout.def --fault wire-in-keepout
	$(call own_expect_failure,keepout_routes,python3 scripts/keepout_routes.py --def $(OWN_BAD)/wire_in_keepout.def \
	  --floorplan $(OWN_FLOORPLAN) --settings flow/config.mk --settings $(REVISION_SETTINGS) \
	  --figures $(OWN_BAD)/keepout_routes.json)
	@echo "the placed layout has no clock tree yet"
	$(call own_expect_failure,clock_trees,$(OWN_GRADE_ENV) python3 scripts/clock_trees.py --def $(OWN_PLACED_DEF) \
	  --floorplan $(OWN_FLOORPLAN) --sdc $(OWN_SDC) --work $(OWN_BAD)/clock_trees --figures $(OWN_BAD)/clock_trees.json)
	@echo "the full-load run stands in for the idle one"
	$(call own_expect_failure,power_ratios,$(OWN_GRADE_ENV) python3 scripts/power_ratios.py --def $(OWN_DEF) \
	  --netlist $(OWN_NETLIST) --sdc $(OWN_SDC) --period-ns $(OWN_PERIOD_NS) --max-full $(OWN_MAX_FULL_MW) \
	  --simulator $(OWN_SIMULATOR) --bench $(OWN_BENCH) --models $(MACRO_MODELS) \
	  --runs idle=+test=workload half=+test=half full=+test=workload \
	  --work $(OWN_BAD)/power --figures $(OWN_BAD)/power_ratios.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/clock_buffers_upsized.def --fault clock-buffers-upsized
	@echo "the full-load run on a layout whose clock buffers are all BUFx24"
	$(call own_expect_failure,power_full,$(OWN_GRADE_ENV) python3 scripts/power_ratios.py \
	  --def $(OWN_BAD)/clock_buffers_upsized.def --netlist $(OWN_NETLIST) --spef $(OWN_BUILD)/power/$(TOP).spef \
	  --sdc $(OWN_SDC) --period-ns $(OWN_PERIOD_NS) --max-full $(OWN_MAX_FULL_MW) --simulator $(OWN_SIMULATOR) \
	  --bench $(OWN_BENCH) --models $(MACRO_MODELS) --work $(OWN_BAD)/power_full --figures $(OWN_BAD)/power_full.json)
	@grep -q "^power_full_mw: FAIL" $(OWN_BAD)/power_full.log || (echo "power_full_mw did not fail"; exit 1)
	python3 tests/own/mutate.py $(OWN_BUILD)/power/full.instances.tsv $(OWN_BAD)/instances_short.tsv --fault table-short
	$(call own_expect_failure,power_breakdown,python3 scripts/power_breakdown.py \
	  --instances $(OWN_BAD)/instances_short.tsv --netlist $(OWN_NETLIST))
	@echo "every own check fails on its bad input"

# A slow model with one port's arc made late must fail its budget at either
# grade: a symbol bit, ready, a payload input's setup, an AXI4-Lite output and
# an AXI4-Lite input's setup. Each entry is a file name, the port and how many
# ps later its arc comes, enough to pass the slower grade's budget in every
# revision.
OWN_LATE_PORTS := symbol:sym_data[0]:400 ready:s_axis_tready:400 payload:s_axis_tvalid:500 \
                  response:s_axil_rdata[0]:600 request:s_axil_awvalid:700

own-port-arcs-bad:
	mkdir -p $(OWN_BAD)
	@for entry in $(OWN_LATE_PORTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; port=$${rest%:*}; late=$${rest##*:}; \
	  python3 tests/own/mutate.py $(HANDOFF_DIR)/$(TOP)_SS.lib $(OWN_BAD)/late_$$name.lib --fault arc-late \
	    --port "$$port" --late-ps $$late > /dev/null || exit 1; \
	  if python3 scripts/port_arcs.py SS=$(OWN_BAD)/late_$$name.lib FF=$(HANDOFF_DIR)/$(TOP)_FF.lib \
	      --period-ps $(OWN_PERIOD_PS) > $(OWN_BAD)/port_arcs_$$name.log 2>&1; then \
	    cat $(OWN_BAD)/port_arcs_$$name.log; echo "port_arcs passed $$port $$late ps late"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL  SS: $$port " $(OWN_BAD)/port_arcs_$$name.log; then \
	    cat $(OWN_BAD)/port_arcs_$$name.log; echo "port_arcs failed for another cause than $$port"; exit 1; \
	  fi; \
	  echo "port_arcs fails on $$port $$late ps late:"; grep FAIL $(OWN_BAD)/port_arcs_$$name.log; \
	done
