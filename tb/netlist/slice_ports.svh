// =============================================================================
// slice_ports.svh - signals for every port of the slice
// =============================================================================

  logic                                   clk;
  logic                                   rst;
  logic                                   scan_en;
  logic [SLICE_CHAINS-1:0]                scan_in;
  logic [SLICE_CHAINS-1:0]                scan_out;

  logic                                   config_tile_load;
  logic [5:0]                             config_pair_cap;
  logic [7:0]                             config_hist_base;
  logic [7:0]                             config_rank;
  logic [TILE_BITS-1:0]                   config_tile_start;
  logic                                   config_clear_status;
  // Port of the ECO revision only, unread by the base netlist
  logic [2:0]                             config_credit_floor;
  logic                                   status_ready;
  logic                                   status_stale_drop;
  logic [TILE_BITS-1:0]                   status_merge_tile;
  logic                                   ingress_valid;
  logic [QUARTER_BITS-1:0]                ingress_data;
  logic                                   ingress_last;
  logic [THRESHOLD_BITS-1:0]              threshold_value;
  logic                                   ingress_credit;
  logic                                   histogram_valid;
  logic [COUNT_BITS-1:0]                  histogram_count;
  logic                                   histogram_last;
  logic                                   dense_valid;
  logic [QUARTER_BITS-1:0]                dense_data;
  logic                                   dense_last;
  logic                                   dense_credit;
  logic                                   local_pair_valid;
  logic [LOCAL_WORD_BITS-1:0]             local_pair_data;
  logic                                   egress_credit_return;
  logic [PEERS-1:0]                       peer_pair_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]       peer_pair_data;
  logic [PEERS-1:0]                       peer_pair_credit;
