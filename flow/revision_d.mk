# LAYOUT REVISION D
# The compact derivative for a smaller slot, from the same RTL. The die is
# the largest 1.25:1 rectangle of whole sites and rows within 11,046 um2
# (15% below revision C's 12,995.5 um2), with revision C's margins:
# a core of 2,137 sites by 340 rows, 117.558 x 93.960 um of die
# (11,045.8 um2). The utilization at the floorplan follows from it: the
# trial's synthesized cells with their scan flops and the macros fill
# 64.4% of the core (the specification derives it).
export CORE_UTILIZATION_TARGET = 0.644
export FROZEN_CORE_SIZE = 115.398 91.800

# Revision C's pins, each edge's span fitted to this outline with the same
# edges, layers and order: the payload below the SRAM row on the west edge,
# the symbols over the same share of the east edge, and the control pins
# moved west by 204 M5 tracks, as far as the die shrank, over the control
# region east of the SRAM row.
export PINS_FROZEN = $(FLOW_SCRIPTS)pins_release.tcl
export PINS_FIT    = west 1.6 49.8 east 5.8 88.17 north 92.076 115.596

# The SRAM row as two back-to-back pairs around channels A and B, each
# shared by two matchers, with channel A west and channel B east of the
# keep-out's x range, and the control region east of the row.
export MACRO_PLAN     = pairs
export MACRO_CHANNEL  = 7.8
export MACRO_CHANNELS = 10.26 10.26

export PLACE_DENSITY = 0.66
