export DESIGN_NAME     = witherite_psm
export DESIGN_NICKNAME = witherite_psm
export PLATFORM        = asap7

export FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
# RVT comes first, so flops, clock buffers and tie cells are RVT for leakage.
# Repair may still pick LVT and SLVT cells on late paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The memory set's macros, from the Makefile
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one typical view, which serves at both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline, utilization, pins and macro plan of each layout revision stand
# in its own settings file, included at the end.
export CORE_ASPECT_RATIO_TARGET = 1.25
export KEEPOUT_SIZE  = 24
export KEEPOUT_X_SHARE = 0.40
export KEEPOUT_Y_SHARE = 0.40

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)outline.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)pdn.tcl

# The systematic buffer's memories: two-port buffers stacked (stack), or
# single-port banks in two columns around a shared channel (columns)
export BUFFER_PLAN = stack

export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1
# M5 kept clear this wide over each macro's pin edge, half each side of it
export MACRO_PIN_ESCAPE  = 0.6

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)repair_setup.tcl

# Routed wires slow the edges a little past what placement estimates: the
# scan enable's tree ended 3 ps over the 320 ps limit at SS.
export SLEW_MARGIN = 10

# SPARE GROUPS
# Every register lies within SPARE_REACH (Manhattan) of a whole group on its
# own clock. The groups are placed to SPARE_REACH less SPARE_REACH_MARGIN,
# which leaves room for legalization. A diamond lattice of SPARE_PITCH is no
# more than one pitch from any place, so 18 um keeps the farthest cell of a
# group within 23 um in open area. SPARE_EDGE keeps groups off the rows that
# give the edge pins access.
export SPARE_PREFIX       = spare_
export SPARE_REACH        = 25
export SPARE_REACH_MARGIN = 2
export SPARE_PITCH        = 18
export SPARE_EDGE         = 2

# SCAN
# Chains 0 to 14 on clk and 15 on ctrl_clk, as the constraints time them.
export SCAN_CHAINS = clk 15 ctrl_clk 1

# CLOCK TREE AND ROUTING
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built, and timing is repaired after that in both modes.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)post_cts.tcl

# The clock tree's cells and options stand in a file of their own, which
# only the stages from the tree on take as an input.
include $(FLOW_SCRIPTS)clock_tree.mk
export HOLD_SLACK_MARGIN      = 10
# Repair's extra margin on the symbol port's outputs, for its arcs
export SYMBOL_PORT_MARGIN     = 40
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)modes.tcl

# ECO ON THE ROUTED BLOCK
# Design rules are repaired again on the routed wires' parasitics, with a
# margin for the difference between this extraction and the sign-off's.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN  = 10

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*

# LAYOUT REVISION
# C (the default) is the block at the requirements' outline, D the compact
# derivative and E derivative 1P; the Makefile exports LAYOUT_REVISION.
LAYOUT_REVISION ?= C
include $(FLOW_SCRIPTS)revision_$(subst C,c,$(subst D,d,$(subst E,e,$(LAYOUT_REVISION)))).mk
