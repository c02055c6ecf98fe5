# =============================================================================
# slice_shift.sdc - slice partition, scan shift mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# scan chains
set_input_delay  {*}$core -max 3000 [get_ports scan_in*]
set_input_delay  {*}$core -min 0    [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]

# functional ports, held by the top
set functional_in  [get_ports {rst config_* ingress_valid ingress_last ingress_data* threshold_value* dense_credit egress_credit_return peer_pair_valid* peer_pair_data*}]
set functional_out [get_ports {status_* ingress_credit histogram_* dense_valid dense_last dense_data* local_pair_* peer_pair_credit*}]
set_input_delay  {*}$core -max 3000 $functional_in
set_input_delay  {*}$core -min 0    $functional_in
set_output_delay {*}$core -max 3000 $functional_out
set_output_delay {*}$core -min 0    $functional_out
