# =============================================================================
# engine.toml - sign-off configuration of the engine top
# =============================================================================

include  = ["signoff/engine.limits.toml", "signoff/engine_$variant.toml", "signoff/engine_bumps.toml"]
name     = "engine-$variant"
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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The register map decodes haddr[7:2] only, every register is a full word
# access, a transfer is taken on htrans[1] alone, and no field lies above
# hwdata[25]
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]",
          "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
          "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]",
          "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
          "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]",
          "ahb_haddr[31]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "AHB-Lite address bits outside haddr[7:2], hsize, htrans[0] and hwdata[31:26] carry nothing the register map uses"

# The register file never answers with an error
[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every access is answered OKAY, and a held write waits with hreadyout low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Configuration, status, their acknowledges, the reload report and the core
# reset level cross between fabric_clk and core_clk bit by bit through
# two-flop sync_cells
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_bridge.config_hold_q", "u_config_bridge.config_req_q",
          "u_config_bridge.config_seen_q", "u_config_bridge.reload_report_q",
          "u_config_bridge.status_hold_q", "u_config_bridge.status_req_q",
          "u_config_bridge.status_seen_q", "u_reset_control.core_rst_q"]
reason = "every crossing bit passes a two-flop sync_cell, and a held word stays stable until its request toggle has been seen on the far side"

# Each asynchronous reset asserts at once and is released through its
# synchronizer, whose output the reset register of the domain takes
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_reset_control.u_fabric_reset_sync.meta", "u_reset_control.u_fabric_reset_sync.sync"]
modes  = ["func"]
reason = "hresetn reaches only the asynchronous clears of the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_control.u_core_reset_sync.meta", "u_reset_control.u_core_reset_sync.sync",
          "u_ready_reset_sync.meta", "u_ready_reset_sync.sync"]
modes  = ["func"]
reason = "rst_n reaches only the asynchronous clears of the core reset synchronizer and of the input port readies' own"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
to     = ["u_reset_control.rst_q", "u_reset_control.fabric_rst_q"]
modes  = ["func"]
reason = "the reset registers take the synchronizer outputs, which the raw resets clear at once; assertion may arrive in any cycle and lasts at least 16 core or 8 fabric cycles, and release is synchronized"
