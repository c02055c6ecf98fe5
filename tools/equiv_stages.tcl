# =============================================================================
# equiv_stages.tcl - synthesis replay that keeps its stages as hints
# =============================================================================

# Same words as synth.tcl. The stages do not change the netlist, so the replay
# must write the flow's netlist byte for byte.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist -stages $::env(EQUIV_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
