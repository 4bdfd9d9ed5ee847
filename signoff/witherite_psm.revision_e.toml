# LAYOUT REVISION E
# Derivative 1P in revision C's slot: revision C's die, keep-out and pins,
# with the single-port memory set. Both speed grades sign off its one layout,
# from a netlist synthesized from the 1P sources.
[files]
synth = "build/flow_e/synth/witherite_psm.v"
def = "build/flow_e/final/witherite_psm.def"
gds = "build/flow_e/final/witherite_psm.gds"

# SINGLE-PORT MEMORY SET
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# Power of the sign banks in the drop analysis at full rate: the
# requirements' 2.4 mW for a 128x64 macro, scaled by 1,472 bits against 8,192.
[power]
macro_mw.fakeram_32x46 = 0.43
