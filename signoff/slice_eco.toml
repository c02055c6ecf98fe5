# =============================================================================
# slice_eco.toml - eco revision files and frozen layout
# =============================================================================

design = "designs/slice_eco.json"

# The slice alone, for the group and end flags of its pair words, which the
# engine bench cannot see
[[extra_bench]]
top      = "slice_pairs_tb"
files    = ["build/eco/src/tb/slice_pairs_tb.sv"]
plusargs = ["+test=pairs"]

[files]
synth = "build/slice/eco/synth/slice.v"
def   = "build/slice/eco/final/slice.def"
gds   = "build/slice/eco/final/slice.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The late change is a script on the routed base. Outline, pins and their
# order, macros and every other cell's place, the clock tree and the unused
# upper layers stay as the base has them.
[frozen]
start  = "build/slice/base/final/slice.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
layers = ["M7", "M8", "M9"]
except = ["config_credit_floor*", "config_hist_base*", "credit_floor_q*", "spare_*", "_*_", "remap*", "rebuffer*"]
reason = "config_credit_floor[2:0] are the three new input pins of the change, in the west stretch that the base keeps free for them, so the config_hist_base pin beside that stretch, which stays in place, now follows them in edge order; credit_floor_q[2:0] are the new flops that register them, on an existing clock leaf; a spare cell taken into use takes the name of the cell it becomes, and a tie cell left with nothing to drive is removed; logic cells of the synthesis and of the base repair (_N_, remap, rebuffer) on the late paths through the change may be resized by the ECO repair and shifted by the legalizer; the driver of the net that takes the floor term (a synthesized _N_ cell) takes a twin with one more OR input at its own place, within the 300 cells that the goal below counts"

# At most 300 cells of the partition added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
