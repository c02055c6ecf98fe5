# =============================================================================
# pair_switch_eco.toml - eco revision files and frozen layout
# =============================================================================

design = "designs/pair_switch_eco.json"

[files]
synth = "build/pair_switch/eco/synth/pair_switch.v"
def   = "build/pair_switch/eco/final/pair_switch.def"
gds   = "build/pair_switch/eco/final/pair_switch.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The late change leaves the pair switch as it is: its ECO layout is the
# base layout, cell for cell and wire for wire
[frozen]
start  = "build/pair_switch/base/final/pair_switch.def"
keep   = ["outline", "pins", "pin_order", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
