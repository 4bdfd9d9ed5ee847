# LAYOUT REVISION D
# The compact derivative of the same RTL, for a slot at least 15% smaller
# than revision C's die. Both speed grades sign off its one layout. The
# netlist is synthesized once for both revisions.
[files]
synth = "build/flow/synth/witherite_psm.v"
def = "build/flow_d/final/witherite_psm.def"
gds = "build/flow_d/final/witherite_psm.gds"

# GOALS
# 15% below revision C's die of 12,995.5 um2 is 11,046.2 um2; the goal is
# rounded down, so that a die that passes is at least 15% smaller.
[[goal]]
figure = "die_area_um2"
max = 11046
