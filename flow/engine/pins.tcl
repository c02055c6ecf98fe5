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

# host gradients over the west slice column, dense results over the east one
set_io_pin_constraint -region top:12-[expr {$width / 2 - 20}] \
  -pin_names [get_ports host_*]
set_io_pin_constraint -region top:[expr {$width / 2 - 20}]-[expr {$width - 50}] \
  -pin_names [get_ports dense_*]

# peer and egress flits, a quarter of the east edge each
set quarter [expr {$height / 4}]
set from    0
foreach group {egress peer2 peer1 peer0} {
  set_io_pin_constraint -region right:[expr {$from + 2}]-[expr {$from + $quarter - 2}] \
    -pin_names [get_ports ${group}_*]
  set from [expr {$from + $quarter}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
