# =============================================================================
# pair_switch_eco.toml - eco revision files of the pair_switch
# =============================================================================

design = "designs/pair_switch_eco.json"

[files]
synth = "build/pair_switch/eco/synth/pair_switch.v"
def   = "build/pair_switch/eco/final/pair_switch.def"
gds   = "build/pair_switch/eco/final/pair_switch.gds"
