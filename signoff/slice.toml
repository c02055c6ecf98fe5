# =============================================================================
# slice.toml - sign-off configuration of the slice partition
# =============================================================================

include = ["signoff/slice.limits.toml", "signoff/slice_$variant.toml"]
name    = "slice-$variant"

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
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The testbench runs the whole engine, so it also needs the other level's macro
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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# Bits 20:19 of each peer pair word are the element's slice number, which the
# pair switch has already matched to this slice, so the queues drop them
[[allow]]
what   = "unread_input"
names  = ["peer_pair_data[19]", "peer_pair_data[20]", "peer_pair_data[68]",
          "peer_pair_data[69]", "peer_pair_data[117]", "peer_pair_data[118]"]
reason = "bits 20:19 of each 49-bit peer word repeat the receiving slice's number"
