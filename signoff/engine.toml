# =============================================================================
# engine.toml - sign-off configuration of the engine top
# =============================================================================

include  = ["signoff/engine.limits.toml", "signoff/engine_$variant.toml"]
name     = "engine-$variant"
design   = "designs/engine.json"
patience = 3

[vars]
variant = "base"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beside the locked ones
# -----------------------------------------------------------------------------
# The tester holds the scan ports still in functional mode, so they get a
# tenth of the core period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.064]
output_ns = [0.0, 0.064]

# Shift runs at 10 ns, and every port keeps a 3 ns budget there
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# -----------------------------------------------------------------------------
# Macros inside the partitions
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops join the chains after global placement"
