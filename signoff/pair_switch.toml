# =============================================================================
# pair_switch.toml - sign-off configuration of the pair_switch partition
# =============================================================================

include = ["signoff/pair_switch.limits.toml", "signoff/pair_switch_$variant.toml"]
name    = "pair_switch-$variant"
design  = "designs/pair_switch.json"

[vars]
variant = "base"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pair_switch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pair_switch_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
