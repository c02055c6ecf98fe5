# =============================================================================
# picture.tcl - image of a placed or routed level
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_layout_lefs $blocks $::env(BUILD_DIR)
read_def $level.def

# Supply wires would hide the cells, and the picture is never saved back
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}

# At most 600 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set name [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
save_image -width [expr {int(600.0 * [$die dx] / max([$die dx], [$die dy]))}] ${level}_$name.png
