# =============================================================================
# slice.toml - sign-off configuration of the slice partition
# =============================================================================

include = ["signoff/slice.limits.toml", "signoff/slice_$variant.toml"]
name    = "slice-$variant"
design  = "designs/slice.json"

[vars]
variant = "base"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
