# =============================================================================
# before_clock_tree.tcl - clock wire model for the tree builder
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with 19, so the tree is built against the M5 values
set_wire_rc -clock -layer M5

# Clock nets above the leaves route on the upper layers, and the builder is
# told so before it prices the tree
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Steps of the level's own before the tree builder
if {[info exists ::env(LEVEL_CLOCK_TREE_TCL)]} {
  source $::env(LEVEL_CLOCK_TREE_TCL)
  clock_tree_before
}
