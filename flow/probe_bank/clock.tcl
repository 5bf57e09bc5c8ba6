# Probe bank clock tree setup

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's 51 ohm/um average, so that insertion delay is not overbuilt.
set_wire_rc -clock -layer M5
