# =============================================================================
# pins.tcl - pair switch pin placement
# =============================================================================

# Peer and egress flits on the east edge, the slice streams on the west edge
# beside their macros, configuration and scan on the south edge.
set die    [[ord::get_db_block] getDieArea]
set height [expr {[$die dy] / 1000.0}]
set width  [expr {[$die dx] / 1000.0}]

# Clock at the middle of the west edge, facing the top's clock root
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$height / 2}]] -force_to_die_boundary

# Slice streams in bands of 56 um from the north end, each band's top 66 um
# below the one before, beside the band's macros. Slice 1 takes the top band,
# level with its own pins across the channel, and slice 0, whose pairs come
# along the north strip, the second, because with slice 0 on top both
# streams ran down the same stretch of the channel and global routing
# overflowed there.
set band_order {1 0 2 3}
set band_top [lmap slice {0 1 2 3} {
  expr {[$die dy] / 1000.0 - 7 - 66 * [lsearch $band_order $slice]}
}]
for {set slice 0} {$slice < 4} {incr slice} {
  set top [lindex $band_top $slice]
  set_io_pin_constraint -region left:[expr {$top - 56}]-$top \
    -pin_names [get_ports "slice${slice}_*"]
}

# peer and egress flits, a quarter of the east edge each
set quarter [expr {$height / 4}]
set from    0
foreach group {egress peer2 peer1 peer0} {
  set_io_pin_constraint -region right:[expr {$from + 2}]-[expr {$from + $quarter - 2}] \
    -pin_names [get_ports ${group}_*]
  set from [expr {$from + $quarter}]
}

# configuration, status, reset and scan
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {rst config_* status_* scan_*}]

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1
