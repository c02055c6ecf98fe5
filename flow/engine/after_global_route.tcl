# =============================================================================
# after_global_route.tcl - no signal net routed across the pair switch
# =============================================================================
source $::env(PROJECT_DIR)/flow/engine/switch_crossings.tcl
crossings::split
