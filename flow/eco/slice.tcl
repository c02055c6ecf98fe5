# =============================================================================
# slice.tcl - late change on the routed slice
# =============================================================================
source $::env(PROJECT_DIR)/flow/eco/common.tcl

eco::read_libraries {}
read_db $::env(BASE_INPUT)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Credit floor pins
# -----------------------------------------------------------------------------
# The base keeps the west edge free from 1 to 6 um above the clock pin, so
# the three pins go there on M4 like their neighbours
set clock_box [[$block findBTerm clk] getBBox]
set middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2000.0}]
foreach bit {0 1 2} offset {2.0 3.5 5.0} {
  eco::port "config_credit_floor\[$bit\]" INPUT
  place_pin -pin_name "config_credit_floor\[$bit\]" -layer M4 \
    -location [list 0 [expr {$middle + $offset}]] -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Change, repair and routing
# -----------------------------------------------------------------------------
eco::run slice {scan_en=0} {scan_out*}
eco::write slice
