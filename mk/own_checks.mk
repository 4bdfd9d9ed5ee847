# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure, on the final layout
# by default. OWN_STAGE=place runs them on the placed layout. Include this file
# after TOP, FLOW_BUILD, ASAP7_DIR and MACRO_LEFS are set, since the rules'
# prerequisites name them.
OWN_BUILD     := build/own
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

OWN_DESIGN    ?= design.json
OWN_BENCH     ?= tb/witherite_psm_tb.sv

OWN_SCAN_FLUSH = python3 scripts/scan_flush.py --netlist $(OWN_NETLIST) --simulator $(OWN_SIMULATOR) \
                   --work $(OWN_BUILD)/scan_flush --figures $(OWN_BUILD)/scan_flush.json
OWN_X_CHECK    = python3 scripts/x_check.py --netlist $(OWN_NETLIST) --simulator $(OWN_SIMULATOR) --design $(OWN_DESIGN) \
                   --work $(OWN_BUILD)/x_check --figures $(OWN_BUILD)/x_check.json
OWN_GATING_VT  = python3 scripts/gating_vt.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --figures $(OWN_BUILD)/gating_vt.json
OWN_KEEPOUT    = python3 scripts/keepout_routes.py --def $(OWN_DEF) --floorplan $(OWN_FLOORPLAN) \
                   --figures $(OWN_BUILD)/keepout_routes.json
OWN_CLOCKS     = python3 scripts/clock_trees.py --def $(OWN_DEF) --floorplan $(OWN_FLOORPLAN) --sdc $(OWN_SDC) \
                   --work $(OWN_BUILD)/clock_trees --figures $(OWN_BUILD)/clock_trees.json
OWN_POWER      = python3 scripts/power_ratios.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) --sdc $(OWN_SDC) \
                   --simulator $(OWN_SIMULATOR) --bench $(OWN_BENCH) --instances $(OWN_BUILD)/power/full.instances.tsv \
                   --work $(OWN_BUILD)/power --figures $(OWN_BUILD)/power_ratios.json
OWN_BREAKDOWN  = python3 scripts/power_breakdown.py --instances $(OWN_BUILD)/power/full.instances.tsv \
                   --netlist $(OWN_NETLIST) --json $(OWN_BUILD)/power_breakdown.json

.PHONY: own-checks own-checks-bad own-scan-flush own-x-check own-gating-vt own-keepout own-clock-trees own-power \
  own-power-breakdown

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
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/scan_flush --figures $(OWN_BAD)/scan_flush.json)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/output_floating.v --fault output-floating
	$(call own_expect_failure,x_check,python3 scripts/x_check.py --no-rtl --netlist $(OWN_BAD)/output_floating.v \
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/x_check --figures $(OWN_BAD)/x_check.json)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/sym_data_unmasked.v --fault sym-data-unmasked
	$(call own_expect_failure,x_check_sym_data,python3 scripts/x_check.py --no-rtl --netlist $(OWN_BAD)/sym_data_unmasked.v \
	  --simulator $(OWN_SIMULATOR) --work $(OWN_BAD)/x_check_sym_data --figures $(OWN_BAD)/x_check_sym_data.json)
	@grep "netlist: sym_data " $(OWN_BAD)/x_check_sym_data.log || (echo "x_check did not fault sym_data"; exit 1)
	python3 tests/own/mutate.py $(OWN_NETLIST) $(OWN_BAD)/clock_gates_bypassed.v --fault clock-gates-bypassed
	$(call own_expect_failure,clock_gated_share,python3 scripts/gating_vt.py \
	  --netlist $(OWN_BAD)/clock_gates_bypassed.v --def $(OWN_DEF) --figures $(OWN_BAD)/gating.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/all_slvt.def --fault all-slvt
	$(call own_expect_failure,slvt_share,python3 scripts/gating_vt.py --netlist $(OWN_NETLIST) \
	  --def $(OWN_BAD)/all_slvt.def --figures $(OWN_BAD)/slvt.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/wire_in_keepout.def --fault wire-in-keepout
	$(call own_expect_failure,keepout_routes,python3 scripts/keepout_routes.py --def $(OWN_BAD)/wire_in_keepout.def \
	  --floorplan $(OWN_FLOORPLAN) --figures $(OWN_BAD)/keepout_routes.json)
	@echo "the placed layout has no clock tree yet"
	$(call own_expect_failure,clock_trees,python3 scripts/clock_trees.py --def $(OWN_PLACED_DEF) \
	  --floorplan $(OWN_FLOORPLAN) --sdc $(OWN_SDC) --work $(OWN_BAD)/clock_trees --figures $(OWN_BAD)/clock_trees.json)
	@echo "the full-load run stands in for the idle one"
	$(call own_expect_failure,power_ratios,python3 scripts/power_ratios.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) \
	  --sdc $(OWN_SDC) --simulator $(OWN_SIMULATOR) --bench $(OWN_BENCH) --runs idle=+test=workload half=+test=half full=+test=workload \
	  --work $(OWN_BAD)/power --figures $(OWN_BAD)/power_ratios.json)
	python3 tests/own/mutate.py $(OWN_DEF) $(OWN_BAD)/clock_buffers_upsized.def --fault clock-buffers-upsized
	@echo "the full-load run on a layout whose clock buffers are all BUFx24"
	$(call own_expect_failure,power_full,python3 scripts/power_ratios.py --def $(OWN_BAD)/clock_buffers_upsized.def \
	  --netlist $(OWN_NETLIST) --spef $(OWN_BUILD)/power/$(TOP).spef --sdc $(OWN_SDC) --simulator $(OWN_SIMULATOR) \
	  --bench $(OWN_BENCH) --work $(OWN_BAD)/power_full --figures $(OWN_BAD)/power_full.json)
	@grep -q "^power_full_mw: FAIL" $(OWN_BAD)/power_full.log || (echo "power_full_mw did not fail"; exit 1)
	python3 tests/own/mutate.py $(OWN_BUILD)/power/full.instances.tsv $(OWN_BAD)/instances_short.tsv --fault table-short
	$(call own_expect_failure,power_breakdown,python3 scripts/power_breakdown.py \
	  --instances $(OWN_BAD)/instances_short.tsv --netlist $(OWN_NETLIST))
	@echo "every own check fails on its bad input"
