// =============================================================================
// pair_switch_ports.svh - signals for every port of the pair switch
// =============================================================================

  logic                                   clk;
  logic                                   rst;
  logic                                   scan_en;
  logic [SWITCH_CHAINS-1:0]               scan_in;
  logic [SWITCH_CHAINS-1:0]               scan_out;

  logic                                   config_clear_status;
  logic [PEERS*TILE_BITS-1:0]             status_peer_tile;
  logic [PEERS-1:0]                       status_peer_seen;
  logic                                   peer0_valid;
  logic                                   peer0_last;
  logic [FLIT_BITS-1:0]                   peer0_data;
  logic                                   peer0_credit;
  logic                                   peer1_valid;
  logic                                   peer1_last;
  logic [FLIT_BITS-1:0]                   peer1_data;
  logic                                   peer1_credit;
  logic                                   peer2_valid;
  logic                                   peer2_last;
  logic [FLIT_BITS-1:0]                   peer2_data;
  logic                                   peer2_credit;
  logic                                   egress_valid;
  logic                                   egress_last;
  logic [FLIT_BITS-1:0]                   egress_data;
  logic                                   egress_credit;
  logic                                   slice0_local_valid;
  logic [LOCAL_WORD_BITS-1:0]             slice0_local_data;
  logic                                   slice0_egress_credit;
  logic [PEERS-1:0]                       slice0_peer_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]       slice0_peer_data;
  logic [PEERS-1:0]                       slice0_peer_credit;
  logic                                   slice1_local_valid;
  logic [LOCAL_WORD_BITS-1:0]             slice1_local_data;
  logic                                   slice1_egress_credit;
  logic [PEERS-1:0]                       slice1_peer_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]       slice1_peer_data;
  logic [PEERS-1:0]                       slice1_peer_credit;
  logic                                   slice2_local_valid;
  logic [LOCAL_WORD_BITS-1:0]             slice2_local_data;
  logic                                   slice2_egress_credit;
  logic [PEERS-1:0]                       slice2_peer_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]       slice2_peer_data;
  logic [PEERS-1:0]                       slice2_peer_credit;
  logic                                   slice3_local_valid;
  logic [LOCAL_WORD_BITS-1:0]             slice3_local_data;
  logic                                   slice3_egress_credit;
  logic [PEERS-1:0]                       slice3_peer_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]       slice3_peer_data;
  logic [PEERS-1:0]                       slice3_peer_credit;
