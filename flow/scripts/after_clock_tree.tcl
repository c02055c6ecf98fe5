# =============================================================================
# after_clock_tree.tcl - port budgets and timing repair on the built tree
# =============================================================================

# Steps of the level's own after the tree builder
if {[info exists ::env(LEVEL_CLOCK_TREE_TCL)]} {
  clock_tree_after
}

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
# The arrivals are taken with wires, so parasitics come first.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# A level that sets a buffer limit of its own gives it to the repair
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
