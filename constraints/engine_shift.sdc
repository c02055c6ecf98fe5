# =============================================================================
# engine_shift.sdc - engine top, scan shift mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed, so the reset pins drive the resets directly
set_case_analysis 1 [get_ports test_mode]
# Both resets are held released while the chains shift
set_case_analysis 1 [get_ports rst_n]
# Same for the fabric reset
set_case_analysis 1 [get_ports hresetn]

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

# scan chains 0 to 7
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 3000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# functional ports, held by the tester
set core_in  [get_ports {host_tvalid host_tlast host_tdata* dense_tready peer*_tvalid peer*_tlast peer*_tdata* egress_tready}]
set core_out [get_ports {host_tready dense_tvalid dense_tlast dense_tdata* peer*_tready egress_tvalid egress_tlast egress_tdata*}]
set_input_delay  {*}$core -max 3000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0    $core_out

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------
set fabric [at_mean_arrival fabric_clk]

# scan chain 8
set_input_delay  {*}$fabric -max 3000 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[8]}]

# AHB-Lite slave, held by the tester
set ahb_in  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 3000 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 3000 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# -----------------------------------------------------------------------------
# Fabric and core crossings
# -----------------------------------------------------------------------------
# No chain mixes the clocks, so the only paths between them are the
# functional crossings into sync_cell first stages and held-data registers,
# kept at their functional bound
set_max_delay 640 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Held configuration bits, at their functional bound as well
set_max_delay 320 -ignore_clock_latency -from [get_cells {u_config_bridge.config_hold_q*}] -to [get_clocks core_clk]
# Status and acknowledge toggles cross back the same way
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no hold relation exists across a crossing
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Same for the status direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
