# =============================================================================
# config.mk - flow settings of the faulty pair switch case
# =============================================================================
export MACRO_ROWS_HALO_X        = 2
export MACRO_ROWS_HALO_Y        = 2
export MAX_ROUTING_LAYER        = M7
export SCAN_CHAIN_CLOCKS        = clk clk
export SCAN_FIRST_STAGE_PATTERN = *.meta*
