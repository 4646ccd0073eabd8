# ============================================================================
# rc.tcl : wire resistance and capacitance for estimates
# ============================================================================

source [setting RC_TCL]

# The kit's clock estimate of 51 ohm/um is M2-like, while trees are routed
# on M5 at about 19 ohm/um.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
