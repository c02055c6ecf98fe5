# =============================================================================
# pins.tcl - engine pin placement
# =============================================================================

# Host and dense ports on the north edge, peers and egress on the east edge
# toward the transport, AHB-Lite, clocks and resets at the southwest corner,
# scan on the south edge.
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

# Core clock at the southwest corner, at the foot of the west channel
place_pin -pin_name clk -layer M4 -location {0 5} -force_to_die_boundary

# clocks, resets and AHB-Lite
set_io_pin_constraint -region bottom:2-90 \
  -pin_names [get_ports {hclk rst_n hresetn ahb_*}]

# scan
set_io_pin_constraint -region bottom:100-[expr {$width / 2}] \
  -pin_names [get_ports {scan_* test_mode}]

# Host and dense bits 128s to 128s+127 belong to slice s, so each quarter
# sits over the column of its slice, in bit order: slices 0 and 2 (west
# column) and slices 1 and 3 (east column). Valid, last and ready go between
# the columns.
set column_x {12.0 229.2}
foreach slice {0 1 2 3} offset {0 0 100 100} {
  set x [expr {[lindex $column_x [expr {$slice % 2}]] + $offset}]
  foreach bus {host_tdata dense_tdata} start {0 50} {
    set names {}
    for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    set_io_pin_constraint -region top:[expr {$x + $start}]-[expr {$x + $start + 46}] \
      -pin_names [get_ports $names]
    set_io_pin_constraint -group -order -pin_names [get_ports $names]
  }
}
set_io_pin_constraint -region top:205-240 \
  -pin_names [get_ports {host_tvalid host_tlast host_tready dense_tvalid dense_tlast dense_tready}]

# Peer and egress flits on the east edge, each group level with its quarter
# of the pair switch's east edge, so that the flit buses cross the east
# strip straight through their port registers. The pair switch stands on
# the 10 um south strip.
set switch_master [[ord::get_db] findMaster pair_switch]
if {$switch_master eq "NULL"} {
  utl::error FLW 921 "no pair_switch abstract to align the east pins with"
}
set switch_height [expr {[$switch_master getHeight] / 1000.0}]
set quarter [expr {$switch_height / 4}]
set from    10.0
foreach group {egress peer2 peer1 peer0} {
  set_io_pin_constraint -region right:[expr {$from + 2}]-[expr {$from + $quarter - 2}] \
    -pin_names [get_ports ${group}_*]
  set from [expr {$from + $quarter}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
