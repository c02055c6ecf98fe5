# =============================================================================
# before_clock_tree.tcl - clock wire model for the tree builder
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with 19, so the tree is built against the M5 values
set_wire_rc -clock -layer M5
