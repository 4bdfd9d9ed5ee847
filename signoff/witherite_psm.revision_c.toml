# LAYOUT REVISION C
# The block at the requirements' outline (12,995.5 um2 of die, 54% starting
# utilization). Both speed grades sign off its one layout.
[files]
synth = "build/flow/synth/witherite_psm.v"
def = "build/flow/final/witherite_psm.def"
gds = "build/flow/final/witherite_psm.gds"
