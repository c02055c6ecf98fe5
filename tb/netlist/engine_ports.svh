// =============================================================================
// engine_ports.svh - signals for every port of the engine
// =============================================================================

  logic                                   clk;
  logic                                   rst_n;
  logic                                   hclk;
  logic                                   hresetn;

  logic                                   host_tvalid;
  logic                                   host_tlast;
  logic [FLIT_BITS-1:0]                   host_tdata;
  logic                                   host_tready;
  logic                                   dense_tvalid;
  logic                                   dense_tlast;
  logic [FLIT_BITS-1:0]                   dense_tdata;
  logic                                   dense_tready;
  logic                                   peer0_tvalid;
  logic                                   peer0_tlast;
  logic [FLIT_BITS-1:0]                   peer0_tdata;
  logic                                   peer0_tready;
  logic                                   peer1_tvalid;
  logic                                   peer1_tlast;
  logic [FLIT_BITS-1:0]                   peer1_tdata;
  logic                                   peer1_tready;
  logic                                   peer2_tvalid;
  logic                                   peer2_tlast;
  logic [FLIT_BITS-1:0]                   peer2_tdata;
  logic                                   peer2_tready;
  logic                                   egress_tvalid;
  logic                                   egress_tlast;
  logic [FLIT_BITS-1:0]                   egress_tdata;
  logic                                   egress_tready;

  logic                                   ahb_hsel;
  logic                                   ahb_hwrite;
  logic                                   ahb_hready;
  logic [31:0]                            ahb_haddr;
  logic [1:0]                             ahb_htrans;
  logic [2:0]                             ahb_hsize;
  logic [31:0]                            ahb_hwdata;
  logic                                   ahb_hreadyout;
  logic                                   ahb_hresp;
  logic [31:0]                            ahb_hrdata;

  logic                                   scan_en;
  logic                                   test_mode;
  logic [ENGINE_CHAINS-1:0]               scan_in;
  logic [ENGINE_CHAINS-1:0]               scan_out;
