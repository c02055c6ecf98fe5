# =============================================================================
# upper_layers_rc.tcl - M8 and M9 resistance for the final report
# =============================================================================

# Values of the extraction rules, in the units of the platform's setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
