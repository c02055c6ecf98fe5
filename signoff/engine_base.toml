# =============================================================================
# engine_base.toml - base revision files and partition views
# =============================================================================

design = "designs/engine.json"

[files]
synth = "build/engine/base/synth/engine.v"
def   = "build/engine/base/final/engine.def"
gds   = "build/engine/base/final/engine.gds"

[[macro]]
name = "slice"
lef  = "build/slice/base/views/slice.lef"
gds  = "build/slice/base/final/slice.gds"
lib  = { slow = "build/slice/base/views/slice_slow.lib", typical = "build/slice/base/views/slice_typical.lib", fast = "build/slice/base/views/slice_fast.lib" }

[[macro]]
name = "pair_switch"
lef  = "build/pair_switch/base/views/pair_switch.lef"
gds  = "build/pair_switch/base/final/pair_switch.gds"
lib  = { slow = "build/pair_switch/base/views/pair_switch_slow.lib", typical = "build/pair_switch/base/views/pair_switch_typical.lib", fast = "build/pair_switch/base/views/pair_switch_fast.lib" }
