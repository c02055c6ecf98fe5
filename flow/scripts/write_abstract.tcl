# =============================================================================
# write_abstract.tcl - abstract LEF of a routed level, from its database
# =============================================================================
# The timing views come from write_views.tcl. The abstract stays with the
# layout program: OpenROAD's, written from the routed DEF, left the lowest
# 1.057 um of the slice unblocked on every layer, and the top's router then
# ran M6 wires into that strip and ended with shorts against the slices.
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_corner_libraries SS $blocks $::env(BUILD_DIR)
read_db $::env(FINAL_ODB)

# Grown and merged shapes touched the edge pins and left one pair switch pin
# without an access point at the top, so each occupied layer is blocked
# whole and the pins are left open
write_abstract_lef -bloat_occupied_layers $level.lef
