# TWO-PORT MEMORY SET
# Revisions C and D: four matcher SRAMs and the two-port label and sign
# buffers.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
