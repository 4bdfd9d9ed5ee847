# LAYOUT REVISION C
# The block at the requirements' outline: the core sized at 54% utilization
# of the synthesized cells with scan flops and the macros, the outline and
# every signal pin of release 1.0, and the SRAMs in one row along the north
# edge, each with its own channel on its pin side.
export CORE_UTILIZATION_TARGET = 0.54
# Core width and height frozen with the RTL, which the line above gave
export FROZEN_CORE_SIZE = 125.172 99.900

# Every signal pin where release 1.0 placed it (written by scripts/freeze_pins.py)
export PINS_FROZEN = $(FLOW_SCRIPTS)pins_release.tcl

# One SRAM row over the west four fifths, pins west, channels of at least
# MACRO_CHANNEL um
export MACRO_PLAN    = row
export MACRO_CHANNEL = 10

export PLACE_DENSITY = 0.62
