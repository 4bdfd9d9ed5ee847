# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5
