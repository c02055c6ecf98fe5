# =============================================================================
# engine_eco.toml - eco revision files and partition views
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
