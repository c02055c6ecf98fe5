# =============================================================================
# after_global_place.tcl - scan chains and spares once cells have places
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl
