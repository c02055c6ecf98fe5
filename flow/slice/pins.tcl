# =============================================================================
# pins.tcl - slice pin placement
# =============================================================================

# Ingress and dense on the north edge, the pair switch streams at the north
# end of the east edge, clock at the middle of the west edge with the
# configuration, status and scan pins above it.
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set middle [expr {$height / 2}]

place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

# ingress beats and threshold over the lanes, west half of the north edge
set_io_pin_constraint -region top:2-[expr {$width / 2}] \
  -pin_names [get_ports {ingress_* threshold_value*}]

# dense quarter beats and histogram over the merge side, east half
set_io_pin_constraint -region top:[expr {$width / 2}]-[expr {$width - 2}] \
  -pin_names [get_ports {dense_* histogram_*}]

# pair switch streams
set_io_pin_constraint -region right:[expr {$height - 50}]-[expr {$height - 2}] \
  -pin_names [get_ports {local_pair_* egress_credit_* peer_pair_*}]

# Configuration, status, reset and scan above the clock. The stretch just
# below them stays free for the three credit floor pins of the ECO revision.
set_io_pin_constraint -region left:[expr {$middle + 6}]-[expr {$height - 2}] \
  -pin_names [get_ports {rst config_* status_* scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 \
  -exclude left:[expr {$middle + 1}]-[expr {$middle + 6}]
