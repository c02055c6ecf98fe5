# =============================================================================
# macros.tcl - engine partition placement
# =============================================================================

# The slices form a 2 x 2 array, all R0, with the pair switch as one column
# east of them over the full array height. Channels between blocks are 12 um,
# the west channel carries the clock trunk from the southwest corner, and the
# strips outside the array hold the port registers.
set block [ord::get_db_block]

set west_channel 12.0
set south_strip  10.0
set channel      12.0

proc master_size {block name} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $name} {
      return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    }
  }
  utl::error FLW 920 "no instance of $name in the design"
}
lassign [master_size $block slice] slice_width slice_height

set columns [list $west_channel [expr {$west_channel + $slice_width + $channel}]]
set rows    [list $south_strip [expr {$south_strip + $slice_height + $channel}]]
set switch_x [expr {[lindex $columns 1] + $slice_width + $channel}]

# Slice number to column and row: 0 northwest, 1 northeast, 2 southwest, 3 southeast
set slots {0 {0 1} 1 {1 1} 2 {0 0} 3 {1 0}}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "slice" && [regexp {u_slice_(\d)$} $name -> slice]} {
    lassign [dict get $slots $slice] column row
    place_macro -macro_name $name -orientation R0 \
      -location [list [lindex $columns $column] [lindex $rows $row]]
  } elseif {$master eq "pair_switch"} {
    place_macro -macro_name $name -orientation R0 -location [list $switch_x $south_strip]
  }
}
