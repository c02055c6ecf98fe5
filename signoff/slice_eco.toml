# =============================================================================
# slice_eco.toml - eco revision files of the slice
# =============================================================================

design = "designs/slice_eco.json"

[files]
synth = "build/slice/eco/synth/slice.v"
def   = "build/slice/eco/final/slice.def"
gds   = "build/slice/eco/final/slice.gds"
