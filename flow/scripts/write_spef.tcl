# =============================================================================
# write_spef.tcl - parasitics of a routed level
# =============================================================================

read_db $::env(FINAL_ODB)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
