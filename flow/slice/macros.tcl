# =============================================================================
# macros.tcl - slice macro placement
# =============================================================================

# Sixteen SRAMs in the south half of the slice, as eight mirrored pairs whose
# pin edges (the left side of an unrotated macro) face a 12 um channel with
# the logic they serve. The residual banks take the west half beside the
# lanes: each pair is one column k, row banks 0 and 1. The accumulator banks
# take the east half beside the merge unit, banks 2m and 2m+1 in pair m.
# Upper tier macros are flipped (MX, R180) so that the control pins of both
# tiers meet at the tier boundary.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_w [expr {[$core dx] / 1000.0}]

set macro_width  16.72
set macro_height 42.0
set channel      12.0
set pair_width   [expr {2 * $macro_width + $channel}]
set gap          [expr {($core_w - 4 * $pair_width) / 5}]
set tier_gap     1.08

# Slot of a pair: column of pairs 0 to 3 from the west, tier 0 or 1 from the south
set residual_slots    {0 {0 1} 1 {1 1} 2 {0 0} 3 {1 0}}
set accumulator_slots {0 {2 1} 1 {3 1} 2 {2 0} 3 {3 0}}

proc place_in_pair {name slot side geometry} {
  lassign $slot column tier
  lassign $geometry core_x core_y gap pair_width macro_width macro_height channel tier_gap
  set x [expr {$core_x + $gap + $column * ($pair_width + $gap)}]
  if {$side eq "east"} {
    set x [expr {$x + $macro_width + $channel}]
  }
  set y [expr {$core_y + 1.08 + $tier * ($macro_height + $tier_gap)}]
  set orientation [dict get {
    west,0 MY  east,0 R0
    west,1 R180 east,1 MX
  } $side,$tier]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set geometry [list $core_x $core_y $gap $pair_width $macro_width $macro_height $channel $tier_gap]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_residual_banks\.g_row\\?\[(\d)\\?\]\.g_column\\?\[(\d)\\?\]\.} $name -> row column]} {
    set slot [dict get $residual_slots $column]
    set side [expr {$row == 0 ? "west" : "east"}]
  } elseif {[regexp {u_accumulator_banks\.g_bank\\?\[(\d)\\?\]\.} $name -> bank]} {
    set slot [dict get $accumulator_slots [expr {$bank / 2}]]
    set side [expr {$bank % 2 == 0 ? "west" : "east"}]
  } else {
    utl::error FLW 911 "SRAM $name belongs to no residual or accumulator bank"
  }
  place_in_pair $name $slot $side $geometry
  incr placed
}
puts "SRAMs placed: $placed"
