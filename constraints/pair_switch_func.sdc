# =============================================================================
# pair_switch_func.sdc - pair switch partition, functional mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 640 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift is off in functional mode. The layout flow leaves scan_en free,
# because the timer puts no slew on a constant net and the repair then left
# the enable tree unbuffered, which broke the slew limit in both modes.
if {![info exists ::env(LAYOUT_FREE_SCAN_ENABLE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Every output drives about 35 fF of channel wire to the top's flop, so the
# port drivers are sized for 40 fF rather than a pin load
set_load 40 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every pair switch port has a flop on both sides of the boundary, and the
# period is split evenly, in and out alike. Each peer data pin feeds four
# gated entries whose clocks differ from the mean arrival by up to 30 ps, so
# the hold padding inside needs more than the slice's 256 ps.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set outside 320

# peer flits, east edge
set peer_in  [get_ports {peer*_valid peer*_last peer*_data*}]
set peer_out [get_ports peer*_credit]
set_input_delay  {*}$core -max $outside $peer_in
set_input_delay  {*}$core -min 0        $peer_in
set_output_delay {*}$core -max $outside $peer_out
set_output_delay {*}$core -min 0        $peer_out

# egress flits, east edge
set egress_out [get_ports {egress_valid egress_last egress_data*}]
set egress_in  [get_ports egress_credit]
set_output_delay {*}$core -max $outside $egress_out
set_output_delay {*}$core -min 0        $egress_out
set_input_delay  {*}$core -max $outside $egress_in
set_input_delay  {*}$core -min 0        $egress_in

# slice streams, west edge
set slice_in  [get_ports {slice*_local_valid slice*_local_data* slice*_peer_credit*}]
set slice_out [get_ports {slice*_egress_credit slice*_peer_valid* slice*_peer_data*}]
set_input_delay  {*}$core -max $outside $slice_in
set_input_delay  {*}$core -min 0        $slice_in
set_output_delay {*}$core -max $outside $slice_out
set_output_delay {*}$core -min 0        $slice_out

# configuration, status and reset, south edge
set config_in  [get_ports {rst config_*}]
set status_out [get_ports status_*]
set_input_delay  {*}$core -max $outside $config_in
set_input_delay  {*}$core -min 0        $config_in
set_output_delay {*}$core -max $outside $status_out
set_output_delay {*}$core -min 0        $status_out

# scan chains, idle in this mode
set_input_delay  {*}$core -max $outside [get_ports scan_in*]
set_input_delay  {*}$core -min 0        [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0        [get_ports scan_out*]
