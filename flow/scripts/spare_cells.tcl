# =============================================================================
# spare_cells.tcl - spare gates and flops for metal ECOs
# =============================================================================

# Groups of spares on a grid over the core, each with its own tie cell. The
# detailed placer moves them into legal sites next to the grid points.
set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]
set groups $::env(SPARE_GROUPS)

set spare_masters {
  NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L
  INVx2_ASAP7_75t_L
  BUFx2_ASAP7_75t_L
  AND2x2_ASAP7_75t_L
  OR2x2_ASAP7_75t_L
  AO22x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
}

# Macros and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc inside_macro {x y macros} {
  set margin 2000
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Candidate points on a fine grid, outside macros, taken evenly in order
set steps  [expr {12 * int(ceil(sqrt($groups)))}]
set points {}
for {set row 0} {$row < $steps} {incr row} {
  for {set column 0} {$column < $steps} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $steps)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $steps)}]
    if {![inside_macro $x $y $macros]} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] < $groups} {
  utl::error FLW 930 "only [llength $points] places for $groups spare groups outside the macros"
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points [expr {$group * [llength $points] / $groups}]] x y

  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + ($index % 4) * 2000}] [expr {$y + ($index / 4) * 270}]
    $inst setPlacementStatus PLACED
    # Spare flops stay free, because the tree builder stops at a dont_touch flop
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
}
puts "spare cells: $groups groups of [llength $spare_masters]"
