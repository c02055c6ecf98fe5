# =============================================================================
# pair_switch_base.toml - base revision files of the pair_switch
# =============================================================================

design = "designs/pair_switch.json"

[files]
synth = "build/pair_switch/base/synth/pair_switch.v"
def   = "build/pair_switch/base/final/pair_switch.def"
gds   = "build/pair_switch/base/final/pair_switch.gds"
