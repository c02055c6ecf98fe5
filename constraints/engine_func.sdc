# =============================================================================
# engine_func.sdc - engine top, functional mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period 640  [get_ports clk]
create_clock -name fabric_clk -period 2000 [get_ports hclk]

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
# The reset synchronizers drive the resets, not the reset pins
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# host gradients, north edge
set host_in  [get_ports {host_tvalid host_tlast host_tdata*}]
set host_out [get_ports host_tready]
set_input_delay  {*}$core -max 320 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 320 $host_out
set_output_delay {*}$core -min 0   $host_out

# dense results, north edge
set dense_out [get_ports {dense_tvalid dense_tlast dense_tdata*}]
set dense_in  [get_ports dense_tready]
set_output_delay {*}$core -max 320 $dense_out
set_output_delay {*}$core -min 0   $dense_out
set_input_delay  {*}$core -max 320 $dense_in
set_input_delay  {*}$core -min 0   $dense_in

# peer pairs, east edge
set peer_in  [get_ports {peer*_tvalid peer*_tlast peer*_tdata*}]
set peer_out [get_ports peer*_tready]
set_input_delay  {*}$core -max 256 $peer_in
set_input_delay  {*}$core -min 0   $peer_in
set_output_delay {*}$core -max 256 $peer_out
set_output_delay {*}$core -min 0   $peer_out

# egress flits, east edge
set egress_out [get_ports {egress_tvalid egress_tlast egress_tdata*}]
set egress_in  [get_ports egress_tready]
set_output_delay {*}$core -max 256 $egress_out
set_output_delay {*}$core -min 0   $egress_out
set_input_delay  {*}$core -max 256 $egress_in
set_input_delay  {*}$core -min 0   $egress_in

# Scan chains 0 to 7. The tester holds the scan pins still while scan_en is
# low, so only 64 ps go outside, and the rest of the period covers the wire
# from the south edge to the far slices.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 64 $core_scan_in
set_input_delay  {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 64 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# core reset, counted from the clock's source edge: the pin bound below
# ignores clock latency, and a launch at the mean register arrival would put
# that latency into the bound
set_input_delay -clock core_clk -max 0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0 [get_ports rst_n]

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------
set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave, southwest corner
set ahb_in  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 900 $ahb_in
set_input_delay  {*}$fabric -min 0   $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0   $ahb_out

# scan chain 8, held still like the others
set_input_delay  {*}$fabric -max 64 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 64 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# fabric reset, from the source edge as the core reset
set_input_delay -clock fabric_clk -max 0 [get_ports hresetn]
set_input_delay -clock fabric_clk -min 0 [get_ports hresetn]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and hresetn reach only the asynchronous pins of their reset
# synchronizers, so recovery is bounded to one core period from the pin
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Removal needs no check because the release is resynchronized
set_false_path -hold -from [get_ports {rst_n hresetn}]

# -----------------------------------------------------------------------------
# Fabric and core crossings
# -----------------------------------------------------------------------------
# Every fabric to core path ends on a sync_cell first stage
set_max_delay 640 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The held configuration bits are sampled one core period after the first
# sample of the request that leaves on the same hclk edge, so their bound
# is half of that, to leave setup and clock skew a margin
set_max_delay 320 -ignore_clock_latency -from [get_cells {u_config_bridge.config_hold_q*}] -to [get_clocks core_clk]
# Status and acknowledge toggles cross back the same way, with the same bound
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, and the handshake holds crossing data stable
# for several cycles of both, so no hold relation exists
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Same for the status direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
