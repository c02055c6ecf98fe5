# slice: the engine's slice partition (four placements of one master)

kind = "block"
kit  = "asap7"

# planned size: twice the slice estimate of 67,000 cells
cells = 134000

[limits]
ir_drop_pct = 1.0          # partition share of the 3% rail budget, with 2% at the top

# macro power for the IR-drop analysis, per instance
[power]
macro_mw.fakeram_256x64 = 4.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.640
uncertainty_ns = [0.010, 0.020]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.020]

# outline at the starting utilization of 62% (standard cells and macros over
# the core), from the floorplan area of the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 39600
