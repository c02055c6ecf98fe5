# =============================================================================
# pair_switch.toml - sign-off configuration of the pair_switch partition
# =============================================================================

include = ["signoff/pair_switch.limits.toml", "signoff/pair_switch_$variant.toml"]
name    = "pair_switch-$variant"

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
# Every port meets a flop on both sides of the boundary, and the period is
# split evenly between the pair switch and the top's flop and channel wire
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The status clear acts in the slices only, the pair switch counts flits
# itself and needs no tlast, and header bits 511:506 are zero by format
[[allow]]
what   = "unread_input"
names  = ["config_clear_status", "peer0_last", "peer1_last", "peer2_last",
          "peer0_data[506]", "peer0_data[507]", "peer0_data[508]", "peer0_data[509]",
          "peer0_data[510]", "peer0_data[511]", "peer1_data[506]", "peer1_data[507]",
          "peer1_data[508]", "peer1_data[509]", "peer1_data[510]", "peer1_data[511]",
          "peer2_data[506]", "peer2_data[507]", "peer2_data[508]", "peer2_data[509]",
          "peer2_data[510]", "peer2_data[511]"]
reason = "config_clear_status and the peer tlast pins are not used here, and flit header bits 511:506 are zero by format"
