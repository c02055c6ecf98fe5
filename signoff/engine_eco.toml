# =============================================================================
# engine_eco.toml - eco files, partition views and frozen layout
# =============================================================================

design = "designs/engine_eco.json"

[files]
synth = "build/engine/eco/synth/engine.v"
def   = "build/engine/eco/final/engine.def"
gds   = "build/engine/eco/final/engine.gds"

[[macro]]
name = "slice"
lef  = "build/slice/eco/views/slice.lef"
gds  = "build/slice/eco/final/slice.gds"
lib  = { slow = "build/slice/eco/views/slice_slow.lib", typical = "build/slice/eco/views/slice_typical.lib", fast = "build/slice/eco/views/slice_fast.lib" }

[[macro]]
name = "pair_switch"
lef  = "build/pair_switch/eco/views/pair_switch.lef"
gds  = "build/pair_switch/eco/final/pair_switch.gds"
lib  = { slow = "build/pair_switch/eco/views/pair_switch_slow.lib", typical = "build/pair_switch/eco/views/pair_switch_typical.lib", fast = "build/pair_switch/eco/views/pair_switch_fast.lib" }

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The late change is a script on the routed base. Outline, pins and their
# order, the partitions and every other cell's place, the clock tree and the
# supply layers stay as the base has them.
[frozen]
start  = "build/engine/base/final/engine.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["slice_credit_floor_q*", "u_ahb_regfile.credit_floor_q*", "u_config_bridge.config_hold_q*",
          "u_config_bridge.core_config_q*", "u_config_bridge.g_config_sync*", "spare_*", "_*_"]
reason = "the new flops of the change join existing clock leaves: the CREDIT_FLOOR field of the register file, its three bits of the bridge's held vector, their synchronizers and core copy, and the copy for each slice; a spare cell taken into use takes the name of the cell it becomes, and a tie cell left with nothing to drive is removed; gates of the synthesis (_N_) in the old cones of the rebuilt register file endpoints that drive nothing are removed, and a logic cell on the late paths through the change may be resized by the ECO repair, within the 300 cells that the goal below counts"

# At most 300 cells of the top added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
