# =============================================================================
# slice_func.sdc - slice partition, functional mode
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

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every slice port has a flop on both sides of the boundary. Inside, a port
# meets only its flop and a port buffer, so 256 ps stay inside and 384 ps go
# to the top's boundary flop and the channel wire, in and out alike.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set outside 384

# ingress and threshold, north edge
set ingress_in  [get_ports {ingress_valid ingress_last ingress_data* threshold_value*}]
set ingress_out [get_ports ingress_credit]
set_input_delay  {*}$core -max $outside $ingress_in
set_input_delay  {*}$core -min 0        $ingress_in
set_output_delay {*}$core -max $outside $ingress_out
set_output_delay {*}$core -min 0        $ingress_out

# histogram, north edge
set histogram_out [get_ports {histogram_valid histogram_last histogram_count*}]
set_output_delay {*}$core -max $outside $histogram_out
set_output_delay {*}$core -min 0        $histogram_out

# dense quarter beats, north edge
set dense_out [get_ports {dense_valid dense_last dense_data*}]
set dense_in  [get_ports dense_credit]
set_output_delay {*}$core -max $outside $dense_out
set_output_delay {*}$core -min 0        $dense_out
set_input_delay  {*}$core -max $outside $dense_in
set_input_delay  {*}$core -min 0        $dense_in

# pair switch side, north end of the east edge
set pair_in  [get_ports {egress_credit_return peer_pair_valid* peer_pair_data*}]
set pair_out [get_ports {local_pair_valid local_pair_data* peer_pair_credit*}]
set_input_delay  {*}$core -max $outside $pair_in
set_input_delay  {*}$core -min 0        $pair_in
set_output_delay {*}$core -max $outside $pair_out
set_output_delay {*}$core -min 0        $pair_out

# configuration, status and reset, west edge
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
