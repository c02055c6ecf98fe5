# =============================================================================
# slice_base.toml - base revision files of the slice
# =============================================================================

design = "designs/slice.json"

[files]
synth = "build/slice/base/synth/slice.v"
def   = "build/slice/base/final/slice.def"
gds   = "build/slice/base/final/slice.gds"
