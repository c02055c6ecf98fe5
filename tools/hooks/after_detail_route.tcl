# =============================================================================
# after_detail_route.tcl - timing repair on the routed and extracted layout
# =============================================================================

# The stock flow repairs on estimated and global-route parasitics only. The
# router's own repair extracts, repairs setup and hold, and routes again,
# taking back rounds that lose.
# The port delays are read again on extracted wires, because the mean
# clock arrival that they count from moves by tens of ps without them.
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $rules
