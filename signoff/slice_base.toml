# =============================================================================
# slice_base.toml - base revision files of the slice
# =============================================================================

design = "designs/slice.json"

# The slice alone, for the group and end flags of its pair words, which the
# engine bench cannot see
[[extra_bench]]
top      = "slice_pairs_tb"
files    = ["tb/slice_pairs_tb.sv"]
plusargs = ["+test=pairs"]

[files]
synth = "build/slice/base/synth/slice.v"
def   = "build/slice/base/final/slice.def"
gds   = "build/slice/base/final/slice.gds"
