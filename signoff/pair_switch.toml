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
# Port budgets
# -----------------------------------------------------------------------------
# Every port meets a flop on both sides of the boundary: 256 ps stay inside
# and 384 ps go to the top's flop and the channel wire
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.384]
output_ns = [0.0, 0.384]

# Shift runs at 10 ns and the chains cross the boundary
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The testbench runs the whole engine, so it also needs the other level's macro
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
