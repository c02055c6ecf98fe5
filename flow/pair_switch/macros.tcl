# =============================================================================
# macros.tcl - pair switch macro placement
# =============================================================================

# Each slice owns a band of four register files next to its pins on the west
# edge. The two columns face each other across a central channel: the west
# column is mirrored (MY) so that both pin edges, which are on the left side
# of an unrotated macro, open into the channel.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set centre  [expr {[$die dx] / 2000.0}]
set channel 8.0

set macro_width  8.36
set macro_height 28.0
set west_x [expr {$centre - $channel / 2 - $macro_width}]
set east_x [expr {$centre + $channel / 2}]

# The two macros of a column stand 1.08 um apart, because abutted M4 edge
# shapes broke the spacing rule in the router's check
set row_gap 1.08

# Bands from the north end in the order of the slice pins, each band's top
# 66 um below the one before
set band_order {1 0 2 3}
set band_top [lmap slice {0 1 2 3} {
  expr {[$die dy] / 1000.0 - 7 - 66 * [lsearch $band_order $slice]}
}]

# Slot of each queue in its slice's band: column and row
set slots {
  peer0  {west 0}
  peer1  {west 1}
  peer2  {east 0}
  egress {east 1}
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_peer_fifo_(\d)_(\d)\.} $name -> peer slice]} {
    set queue peer$peer
  } elseif {[regexp {u_egress_buffer_(\d)\.} $name -> slice]} {
    set queue egress
  } else {
    utl::error FLW 910 "register file $name belongs to no peer FIFO or egress buffer"
  }
  lassign [dict get $slots $queue] column row
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {[lindex $band_top $slice] - ($row + 1) * $macro_height - $row * $row_gap}]
  set orientation [expr {$column eq "west" ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
puts "register files placed: $placed"
