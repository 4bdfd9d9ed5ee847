# LAYOUT REVISION E
# Derivative 1P in revision C's slot: revision C's die, keep-out and every
# signal pin, with the single-port memory set. The utilization at the
# floorplan follows from the outline: the 1P trial's synthesized cells with
# their scan flops and the macros fill about 57% of the core (the
# specification derives it).
export CORE_UTILIZATION_TARGET = 0.57
export FROZEN_CORE_SIZE = 125.172 99.900

# Every signal pin where release 1.0 placed it, without refitting
export PINS_FROZEN = $(FLOW_SCRIPTS)pins_release.tcl

# The SRAM row and channels as revision C's
export MACRO_PLAN    = row
export MACRO_CHANNEL = 10

# The banks east of the keep-out and south of the SRAM row, in two columns
# facing one shared channel, the mapper east of them
export BUFFER_PLAN  = columns
export BANK_CHANNEL = 10
export BANK_FRONT   = 17

export PLACE_DENSITY = 0.62
