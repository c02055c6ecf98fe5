// =============================================================================
// engine.sv - sparse allreduce engine top level
// =============================================================================

module engine
  import are_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  input  logic                     host_tvalid,
  input  logic                     host_tlast,
  input  logic [FLIT_BITS-1:0]     host_tdata,
  output logic                     host_tready,

  output logic                     dense_tvalid,
  output logic                     dense_tlast,
  output logic [FLIT_BITS-1:0]     dense_tdata,
  input  logic                     dense_tready,

  input  logic                     peer0_tvalid,
  input  logic                     peer0_tlast,
  input  logic [FLIT_BITS-1:0]     peer0_tdata,
  output logic                     peer0_tready,
  input  logic                     peer1_tvalid,
  input  logic                     peer1_tlast,
  input  logic [FLIT_BITS-1:0]     peer1_tdata,
  output logic                     peer1_tready,
  input  logic                     peer2_tvalid,
  input  logic                     peer2_tlast,
  input  logic [FLIT_BITS-1:0]     peer2_tdata,
  output logic                     peer2_tready,

  output logic                     egress_tvalid,
  output logic                     egress_tlast,
  output logic [FLIT_BITS-1:0]     egress_tdata,
  input  logic                     egress_tready,

  input  logic                     ahb_hsel,
  input  logic                     ahb_hwrite,
  input  logic                     ahb_hready,
  input  logic [31:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic                 core_rst;
  logic [SLICES-1:0]    slice_rst;
  logic                 switch_rst;
  logic [3:0]           port_rst;
  logic                 fabric_rst;
  logic [SLICES-1:0]    slice_ready_q;
  logic                 tile_load_command;
  logic                 clear_status;
  logic [TILE_BITS-1:0] config_tile_start;
  logic [14:0]          config_threshold_init;
  logic                 tile_load;
  logic [TILE_BITS-1:0] tile_start;
  logic [14:0]          threshold_init;
  logic                 core_ready;
  logic                 started;
  logic                 core_reset_seen;
  logic                 host_enable;

  reset_control u_reset_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .core_rst            (core_rst),
    .slice_rst           (slice_rst),
    .switch_rst          (switch_rst),
    .port_rst            (port_rst),
    .fabric_rst          (fabric_rst),
    .slice_ready         (slice_ready_q),
    .tile_load_command   (tile_load_command),
    .clear_status        (clear_status),
    .tile_start          (config_tile_start),
    .threshold_init      (config_threshold_init),
    .tile_load           (tile_load),
    .load_tile_start     (tile_start),
    .load_threshold_init (threshold_init),
    .core_ready          (core_ready),
    .started             (started),
    .core_reset_seen     (core_reset_seen),
    .host_enable         (host_enable)
  );

  // The input ports' readies take rst_n through a synchronizer of their own,
  // because they must fall before the registered resets reach the port
  // registers
  logic ready_rst_n;

  reset_sync u_ready_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ready_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register file and crossing
  // ---------------------------------------------------------------------------
  logic [TILE_BITS-1:0]       fabric_tile_start;
  logic [14:0]                fabric_threshold_init;
  logic [14:0]                fabric_target_count;
  logic [2:0]                 fabric_smooth_shift;
  logic [3:0]                 fabric_lower_window;
  logic [7:0]                 fabric_hist_base;
  logic [5:0]                 fabric_pair_cap;
  logic [7:0]                 fabric_rank;
  logic                       config_write;
  logic [1:0]                 config_command;
  logic                       config_write_done;
  logic                       fabric_core_ready;
  logic                       fabric_started;
  logic                       fabric_core_reset_seen;
  logic [SLICES-1:0]          fabric_stale_drop;
  logic                       fabric_tlast_error;
  logic [TILE_BITS-1:0]       fabric_current_tile;
  logic [14:0]                fabric_current_threshold;
  logic [PEERS*TILE_BITS-1:0] fabric_peer_tile;
  logic [PEERS-1:0]           fabric_peer_seen;

  logic [14:0]                target_count;
  logic [2:0]                 smooth_shift;
  logic [3:0]                 lower_window;
  logic [7:0]                 hist_base;
  logic [5:0]                 pair_cap;
  logic [7:0]                 rank;
  logic [SLICES-1:0]          stale_drop_q;
  logic                       tlast_error;
  logic [TILE_BITS-1:0]       current_tile;
  logic [14:0]                current_threshold;
  logic [PEERS*TILE_BITS-1:0] peer_tile_q;
  logic [PEERS-1:0]           peer_seen_q;

  ahb_regfile u_ahb_regfile (
    .hclk                     (hclk),
    .rst                      (fabric_rst),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_hrdata               (ahb_hrdata),
    .tile_start               (fabric_tile_start),
    .threshold_init           (fabric_threshold_init),
    .target_count             (fabric_target_count),
    .smooth_shift             (fabric_smooth_shift),
    .lower_window             (fabric_lower_window),
    .hist_base                (fabric_hist_base),
    .pair_cap                 (fabric_pair_cap),
    .rank                     (fabric_rank),
    .config_write             (config_write),
    .config_command           (config_command),
    .config_write_done        (config_write_done),
    .status_core_ready        (fabric_core_ready),
    .status_started           (fabric_started),
    .status_core_reset_seen   (fabric_core_reset_seen),
    .status_stale_drop        (fabric_stale_drop),
    .status_tlast_error       (fabric_tlast_error),
    .status_current_tile      (fabric_current_tile),
    .status_current_threshold (fabric_current_threshold),
    .status_peer_tile         (fabric_peer_tile),
    .status_peer_seen         (fabric_peer_seen)
  );

  config_bridge u_config_bridge (
    .hclk                     (hclk),
    .fabric_rst               (fabric_rst),
    .clk                      (clk),
    .core_rst                 (core_rst),
    .fabric_tile_start        (fabric_tile_start),
    .fabric_threshold_init    (fabric_threshold_init),
    .fabric_target_count      (fabric_target_count),
    .fabric_smooth_shift      (fabric_smooth_shift),
    .fabric_lower_window      (fabric_lower_window),
    .fabric_hist_base         (fabric_hist_base),
    .fabric_pair_cap          (fabric_pair_cap),
    .fabric_rank              (fabric_rank),
    .config_write             (config_write),
    .config_command           (config_command),
    .config_write_done        (config_write_done),
    .fabric_core_ready        (fabric_core_ready),
    .fabric_started           (fabric_started),
    .fabric_core_reset_seen   (fabric_core_reset_seen),
    .fabric_stale_drop        (fabric_stale_drop),
    .fabric_tlast_error       (fabric_tlast_error),
    .fabric_current_tile      (fabric_current_tile),
    .fabric_current_threshold (fabric_current_threshold),
    .fabric_peer_tile         (fabric_peer_tile),
    .fabric_peer_seen         (fabric_peer_seen),
    .core_tile_start          (config_tile_start),
    .core_threshold_init      (config_threshold_init),
    .core_target_count        (target_count),
    .core_smooth_shift        (smooth_shift),
    .core_lower_window        (lower_window),
    .core_hist_base           (hist_base),
    .core_pair_cap            (pair_cap),
    .core_rank                (rank),
    .core_tile_load_command   (tile_load_command),
    .core_clear_status        (clear_status),
    .core_core_ready          (core_ready),
    .core_started             (started),
    .core_core_reset_seen     (core_reset_seen),
    .core_stale_drop          (stale_drop_q),
    .core_tlast_error         (tlast_error),
    .core_current_tile        (current_tile),
    .core_current_threshold   (current_threshold),
    .core_peer_tile           (peer_tile_q),
    .core_peer_seen           (peer_seen_q)
  );

  // ---------------------------------------------------------------------------
  // Host ingress and threshold estimator
  // ---------------------------------------------------------------------------
  logic                             threshold_valid;
  logic [THRESHOLD_BITS-1:0]        threshold_value;
  logic                             threshold_pop;
  logic [SLICES-1:0]                ingress_credit;
  logic [SLICES-1:0]                ingress_valid;
  logic [SLICES*QUARTER_BITS-1:0]   ingress_data;
  logic [SLICES-1:0]                ingress_last;
  logic [SLICES*THRESHOLD_BITS-1:0] ingress_threshold;
  logic [SLICES-1:0]                histogram_valid;
  logic [SLICES*COUNT_BITS-1:0]     histogram_count;
  logic [SLICES-1:0]                histogram_last;

  host_ingress u_host_ingress (
    .clk               (clk),
    .rst               (core_rst),
    .ready_rst_n       (ready_rst_n),
    .scan_en           (scan_en),
    .enable            (host_enable),
    .tile_load         (tile_load),
    .tile_start        (tile_start),
    .clear_status      (clear_status),
    .host_tvalid       (host_tvalid),
    .host_tlast        (host_tlast),
    .host_tdata        (host_tdata),
    .host_tready       (host_tready),
    .threshold_valid   (threshold_valid),
    .threshold_value   (threshold_value),
    .threshold_pop     (threshold_pop),
    .ingress_credit    (ingress_credit),
    .ingress_valid     (ingress_valid),
    .ingress_data      (ingress_data),
    .ingress_last      (ingress_last),
    .ingress_threshold (ingress_threshold),
    .current_tile      (current_tile),
    .tlast_error       (tlast_error)
  );

  threshold_estimator u_threshold_estimator (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .restart           (tile_load),
    .threshold_init    (threshold_init),
    .target_count      (target_count),
    .smooth_shift      (smooth_shift),
    .lower_window      (lower_window),
    .hist_base         (hist_base),
    .histogram_valid   (histogram_valid),
    .histogram_count   (histogram_count),
    .histogram_last    (histogram_last),
    .threshold_valid   (threshold_valid),
    .threshold_value   (threshold_value),
    .threshold_pop     (threshold_pop),
    .current_threshold (current_threshold)
  );

  // ---------------------------------------------------------------------------
  // Dense assembly
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]              dense_valid;
  logic [SLICES*QUARTER_BITS-1:0] dense_data;
  logic [SLICES-1:0]              dense_last;
  logic [SLICES-1:0]              dense_credit;

  dense_assembly u_dense_assembly (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .dense_valid  (dense_valid),
    .dense_data   (dense_data),
    .dense_last   (dense_last),
    .dense_credit (dense_credit),
    .dense_tvalid (dense_tvalid),
    .dense_tlast  (dense_tlast),
    .dense_tdata  (dense_tdata),
    .dense_tready (dense_tready)
  );

  // ---------------------------------------------------------------------------
  // East ports
  // ---------------------------------------------------------------------------
  logic [PEERS-1:0]           switch_peer_valid;
  logic [PEERS-1:0]           switch_peer_last;
  logic [PEERS*FLIT_BITS-1:0] switch_peer_data;
  logic [PEERS-1:0]           switch_peer_credit;
  logic                       switch_egress_valid;
  logic                       switch_egress_last;
  logic [FLIT_BITS-1:0]       switch_egress_data;
  logic                       switch_egress_credit;

  peer_port u_peer_port_0 (
    .clk           (clk),
    .rst           (port_rst[0]),
    .ready_rst_n   (ready_rst_n),
    .scan_en       (scan_en),
    .peer_tvalid   (peer0_tvalid),
    .peer_tlast    (peer0_tlast),
    .peer_tdata    (peer0_tdata),
    .peer_tready   (peer0_tready),
    .switch_valid  (switch_peer_valid[0]),
    .switch_last   (switch_peer_last[0]),
    .switch_data   (switch_peer_data[0 +: FLIT_BITS]),
    .switch_credit (switch_peer_credit[0])
  );

  peer_port u_peer_port_1 (
    .clk           (clk),
    .rst           (port_rst[1]),
    .ready_rst_n   (ready_rst_n),
    .scan_en       (scan_en),
    .peer_tvalid   (peer1_tvalid),
    .peer_tlast    (peer1_tlast),
    .peer_tdata    (peer1_tdata),
    .peer_tready   (peer1_tready),
    .switch_valid  (switch_peer_valid[1]),
    .switch_last   (switch_peer_last[1]),
    .switch_data   (switch_peer_data[FLIT_BITS +: FLIT_BITS]),
    .switch_credit (switch_peer_credit[1])
  );

  peer_port u_peer_port_2 (
    .clk           (clk),
    .rst           (port_rst[2]),
    .ready_rst_n   (ready_rst_n),
    .scan_en       (scan_en),
    .peer_tvalid   (peer2_tvalid),
    .peer_tlast    (peer2_tlast),
    .peer_tdata    (peer2_tdata),
    .peer_tready   (peer2_tready),
    .switch_valid  (switch_peer_valid[2]),
    .switch_last   (switch_peer_last[2]),
    .switch_data   (switch_peer_data[2*FLIT_BITS +: FLIT_BITS]),
    .switch_credit (switch_peer_credit[2])
  );

  egress_port u_egress_port (
    .clk           (clk),
    .rst           (port_rst[3]),
    .scan_en       (scan_en),
    .switch_valid  (switch_egress_valid),
    .switch_last   (switch_egress_last),
    .switch_data   (switch_egress_data),
    .switch_credit (switch_egress_credit),
    .egress_tvalid (egress_tvalid),
    .egress_tlast  (egress_tlast),
    .egress_tdata  (egress_tdata),
    .egress_tready (egress_tready)
  );

  // ---------------------------------------------------------------------------
  // Slice configuration and status registers
  // ---------------------------------------------------------------------------
  // One copy per slice, so that each slice's fields start from a flop placed
  // near its pins
  logic [5:0]                 slice_pair_cap_q   [SLICES];
  logic [7:0]                 slice_hist_base_q  [SLICES];
  logic [7:0]                 slice_rank_q       [SLICES];
  logic [TILE_BITS-1:0]       slice_tile_start_q [SLICES];
  logic [SLICES-1:0]          slice_tile_load_q;
  logic [SLICES-1:0]          slice_clear_q;
  logic                       switch_clear_q;
  logic [SLICES-1:0]          slice_ready;
  logic [SLICES-1:0]          slice_stale_drop;
  logic [PEERS*TILE_BITS-1:0] switch_peer_tile;
  logic [PEERS-1:0]           switch_peer_seen;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_pair_cap_q[s]   <= pair_cap;
      slice_hist_base_q[s]  <= hist_base;
      slice_rank_q[s]       <= rank;
      slice_tile_start_q[s] <= tile_start;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice_tile_load_q <= '0;
      slice_clear_q     <= '0;
      switch_clear_q    <= 1'b0;
      slice_ready_q     <= '0;
      stale_drop_q      <= '0;
      peer_seen_q       <= '0;
    end else begin
      slice_tile_load_q <= {SLICES{tile_load}};
      slice_clear_q     <= {SLICES{clear_status}};
      switch_clear_q    <= clear_status;
      slice_ready_q     <= slice_ready;
      stale_drop_q      <= slice_stale_drop;
      peer_seen_q       <= switch_peer_seen;
    end
  end

  always_ff @(posedge clk) begin
    peer_tile_q <= switch_peer_tile;
  end

  // ---------------------------------------------------------------------------
  // Slice to pair switch channels
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                       local_valid;
  logic [SLICES*LOCAL_WORD_BITS-1:0]       local_data;
  logic [SLICES-1:0]                       local_valid_q;
  logic [SLICES*LOCAL_WORD_BITS-1:0]       local_data_q;
  logic [SLICES-1:0]                       egress_credit;
  logic [SLICES-1:0]                       egress_credit_q;
  logic [SLICES*PEERS-1:0]                 peer_valid;
  logic [SLICES*PEERS*QUEUE_WORD_BITS-1:0] peer_data;
  logic [SLICES*PEERS-1:0]                 peer_valid_q;
  logic [SLICES*PEERS*QUEUE_WORD_BITS-1:0] peer_data_q;
  logic [SLICES*PEERS-1:0]                 peer_credit;
  logic [SLICES*PEERS-1:0]                 peer_credit_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      local_valid_q   <= '0;
      egress_credit_q <= '0;
      peer_valid_q    <= '0;
      peer_credit_q   <= '0;
    end else begin
      local_valid_q   <= local_valid;
      egress_credit_q <= egress_credit;
      peer_valid_q    <= peer_valid;
      peer_credit_q   <= peer_credit;
    end
  end

  always_ff @(posedge clk) begin
    local_data_q <= local_data;
    peer_data_q  <= peer_data;
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICE_CHAINS-1:0] slice_scan_out   [SLICES];
  logic [TILE_BITS-1:0]    slice_merge_tile [SLICES];

  slice u_slice_0 (
    .clk                  (clk),
    .rst                  (slice_rst[0]),
    .scan_en              (scan_en),
    .scan_in              ({slice_scan_out[0][2], scan_in[1], slice_scan_out[0][0], scan_in[0]}),
    .scan_out             (slice_scan_out[0]),
    .config_pair_cap      (slice_pair_cap_q[0]),
    .config_hist_base     (slice_hist_base_q[0]),
    .config_rank          (slice_rank_q[0]),
    .config_tile_start    (slice_tile_start_q[0]),
    .config_tile_load     (slice_tile_load_q[0]),
    .config_clear_status  (slice_clear_q[0]),
    .status_ready         (slice_ready[0]),
    .status_stale_drop    (slice_stale_drop[0]),
    .status_merge_tile    (slice_merge_tile[0]),
    .ingress_valid        (ingress_valid[0]),
    .ingress_data         (ingress_data[0*QUARTER_BITS +: QUARTER_BITS]),
    .ingress_last         (ingress_last[0]),
    .threshold_value      (ingress_threshold[0*THRESHOLD_BITS +: THRESHOLD_BITS]),
    .ingress_credit       (ingress_credit[0]),
    .histogram_valid      (histogram_valid[0]),
    .histogram_count      (histogram_count[0*COUNT_BITS +: COUNT_BITS]),
    .histogram_last       (histogram_last[0]),
    .dense_valid          (dense_valid[0]),
    .dense_data           (dense_data[0*QUARTER_BITS +: QUARTER_BITS]),
    .dense_last           (dense_last[0]),
    .dense_credit         (dense_credit[0]),
    .local_pair_valid     (local_valid[0]),
    .local_pair_data      (local_data[0*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .egress_credit_return (egress_credit_q[0]),
    .peer_pair_valid      (peer_valid_q[0*PEERS +: PEERS]),
    .peer_pair_data       (peer_data_q[0*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .peer_pair_credit     (peer_credit[0*PEERS +: PEERS])
  );

  slice u_slice_1 (
    .clk                  (clk),
    .rst                  (slice_rst[1]),
    .scan_en              (scan_en),
    .scan_in              ({slice_scan_out[1][2], scan_in[3], slice_scan_out[1][0], scan_in[2]}),
    .scan_out             (slice_scan_out[1]),
    .config_pair_cap      (slice_pair_cap_q[1]),
    .config_hist_base     (slice_hist_base_q[1]),
    .config_rank          (slice_rank_q[1]),
    .config_tile_start    (slice_tile_start_q[1]),
    .config_tile_load     (slice_tile_load_q[1]),
    .config_clear_status  (slice_clear_q[1]),
    .status_ready         (slice_ready[1]),
    .status_stale_drop    (slice_stale_drop[1]),
    .status_merge_tile    (slice_merge_tile[1]),
    .ingress_valid        (ingress_valid[1]),
    .ingress_data         (ingress_data[1*QUARTER_BITS +: QUARTER_BITS]),
    .ingress_last         (ingress_last[1]),
    .threshold_value      (ingress_threshold[1*THRESHOLD_BITS +: THRESHOLD_BITS]),
    .ingress_credit       (ingress_credit[1]),
    .histogram_valid      (histogram_valid[1]),
    .histogram_count      (histogram_count[1*COUNT_BITS +: COUNT_BITS]),
    .histogram_last       (histogram_last[1]),
    .dense_valid          (dense_valid[1]),
    .dense_data           (dense_data[1*QUARTER_BITS +: QUARTER_BITS]),
    .dense_last           (dense_last[1]),
    .dense_credit         (dense_credit[1]),
    .local_pair_valid     (local_valid[1]),
    .local_pair_data      (local_data[1*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .egress_credit_return (egress_credit_q[1]),
    .peer_pair_valid      (peer_valid_q[1*PEERS +: PEERS]),
    .peer_pair_data       (peer_data_q[1*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .peer_pair_credit     (peer_credit[1*PEERS +: PEERS])
  );

  slice u_slice_2 (
    .clk                  (clk),
    .rst                  (slice_rst[2]),
    .scan_en              (scan_en),
    .scan_in              ({slice_scan_out[2][2], scan_in[5], slice_scan_out[2][0], scan_in[4]}),
    .scan_out             (slice_scan_out[2]),
    .config_pair_cap      (slice_pair_cap_q[2]),
    .config_hist_base     (slice_hist_base_q[2]),
    .config_rank          (slice_rank_q[2]),
    .config_tile_start    (slice_tile_start_q[2]),
    .config_tile_load     (slice_tile_load_q[2]),
    .config_clear_status  (slice_clear_q[2]),
    .status_ready         (slice_ready[2]),
    .status_stale_drop    (slice_stale_drop[2]),
    .status_merge_tile    (slice_merge_tile[2]),
    .ingress_valid        (ingress_valid[2]),
    .ingress_data         (ingress_data[2*QUARTER_BITS +: QUARTER_BITS]),
    .ingress_last         (ingress_last[2]),
    .threshold_value      (ingress_threshold[2*THRESHOLD_BITS +: THRESHOLD_BITS]),
    .ingress_credit       (ingress_credit[2]),
    .histogram_valid      (histogram_valid[2]),
    .histogram_count      (histogram_count[2*COUNT_BITS +: COUNT_BITS]),
    .histogram_last       (histogram_last[2]),
    .dense_valid          (dense_valid[2]),
    .dense_data           (dense_data[2*QUARTER_BITS +: QUARTER_BITS]),
    .dense_last           (dense_last[2]),
    .dense_credit         (dense_credit[2]),
    .local_pair_valid     (local_valid[2]),
    .local_pair_data      (local_data[2*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .egress_credit_return (egress_credit_q[2]),
    .peer_pair_valid      (peer_valid_q[2*PEERS +: PEERS]),
    .peer_pair_data       (peer_data_q[2*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .peer_pair_credit     (peer_credit[2*PEERS +: PEERS])
  );

  slice u_slice_3 (
    .clk                  (clk),
    .rst                  (slice_rst[3]),
    .scan_en              (scan_en),
    .scan_in              ({slice_scan_out[3][2], scan_in[7], slice_scan_out[3][0], scan_in[6]}),
    .scan_out             (slice_scan_out[3]),
    .config_pair_cap      (slice_pair_cap_q[3]),
    .config_hist_base     (slice_hist_base_q[3]),
    .config_rank          (slice_rank_q[3]),
    .config_tile_start    (slice_tile_start_q[3]),
    .config_tile_load     (slice_tile_load_q[3]),
    .config_clear_status  (slice_clear_q[3]),
    .status_ready         (slice_ready[3]),
    .status_stale_drop    (slice_stale_drop[3]),
    .status_merge_tile    (slice_merge_tile[3]),
    .ingress_valid        (ingress_valid[3]),
    .ingress_data         (ingress_data[3*QUARTER_BITS +: QUARTER_BITS]),
    .ingress_last         (ingress_last[3]),
    .threshold_value      (ingress_threshold[3*THRESHOLD_BITS +: THRESHOLD_BITS]),
    .ingress_credit       (ingress_credit[3]),
    .histogram_valid      (histogram_valid[3]),
    .histogram_count      (histogram_count[3*COUNT_BITS +: COUNT_BITS]),
    .histogram_last       (histogram_last[3]),
    .dense_valid          (dense_valid[3]),
    .dense_data           (dense_data[3*QUARTER_BITS +: QUARTER_BITS]),
    .dense_last           (dense_last[3]),
    .dense_credit         (dense_credit[3]),
    .local_pair_valid     (local_valid[3]),
    .local_pair_data      (local_data[3*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .egress_credit_return (egress_credit_q[3]),
    .peer_pair_valid      (peer_valid_q[3*PEERS +: PEERS]),
    .peer_pair_data       (peer_data_q[3*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .peer_pair_credit     (peer_credit[3*PEERS +: PEERS])
  );

  // ---------------------------------------------------------------------------
  // Pair switch
  // ---------------------------------------------------------------------------
  logic [SWITCH_CHAINS-1:0] switch_scan_out;

  pair_switch u_pair_switch (
    .clk                  (clk),
    .rst                  (switch_rst),
    .scan_en              (scan_en),
    .scan_in              ({slice_scan_out[1][3], slice_scan_out[1][1]}),
    .scan_out             (switch_scan_out),
    .config_clear_status  (switch_clear_q),
    .status_peer_tile     (switch_peer_tile),
    .status_peer_seen     (switch_peer_seen),
    .peer0_valid          (switch_peer_valid[0]),
    .peer0_last           (switch_peer_last[0]),
    .peer0_data           (switch_peer_data[0 +: FLIT_BITS]),
    .peer0_credit         (switch_peer_credit[0]),
    .peer1_valid          (switch_peer_valid[1]),
    .peer1_last           (switch_peer_last[1]),
    .peer1_data           (switch_peer_data[FLIT_BITS +: FLIT_BITS]),
    .peer1_credit         (switch_peer_credit[1]),
    .peer2_valid          (switch_peer_valid[2]),
    .peer2_last           (switch_peer_last[2]),
    .peer2_data           (switch_peer_data[2*FLIT_BITS +: FLIT_BITS]),
    .peer2_credit         (switch_peer_credit[2]),
    .egress_valid         (switch_egress_valid),
    .egress_last          (switch_egress_last),
    .egress_data          (switch_egress_data),
    .egress_credit        (switch_egress_credit),    .slice0_local_valid   (local_valid_q[0]),
    .slice0_local_data    (local_data_q[0*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .slice0_egress_credit (egress_credit[0]),
    .slice0_peer_valid    (peer_valid[0*PEERS +: PEERS]),
    .slice0_peer_data     (peer_data[0*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .slice0_peer_credit   (peer_credit_q[0*PEERS +: PEERS]),    .slice1_local_valid   (local_valid_q[1]),
    .slice1_local_data    (local_data_q[1*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .slice1_egress_credit (egress_credit[1]),
    .slice1_peer_valid    (peer_valid[1*PEERS +: PEERS]),
    .slice1_peer_data     (peer_data[1*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .slice1_peer_credit   (peer_credit_q[1*PEERS +: PEERS]),    .slice2_local_valid   (local_valid_q[2]),
    .slice2_local_data    (local_data_q[2*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .slice2_egress_credit (egress_credit[2]),
    .slice2_peer_valid    (peer_valid[2*PEERS +: PEERS]),
    .slice2_peer_data     (peer_data[2*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .slice2_peer_credit   (peer_credit_q[2*PEERS +: PEERS]),    .slice3_local_valid   (local_valid_q[3]),
    .slice3_local_data    (local_data_q[3*LOCAL_WORD_BITS +: LOCAL_WORD_BITS]),
    .slice3_egress_credit (egress_credit[3]),
    .slice3_peer_valid    (peer_valid[3*PEERS +: PEERS]),
    .slice3_peer_data     (peer_data[3*PEERS*QUEUE_WORD_BITS +: PEERS*QUEUE_WORD_BITS]),
    .slice3_peer_credit   (peer_credit_q[3*PEERS +: PEERS])  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // Chain 8 is the fabric chain of the top's own flops, stitched after
  // synthesis. The slices' merge tile has no register in the map.
  logic unused_signals;

  assign unused_signals = ^{scan_in[8], slice_merge_tile[0], slice_merge_tile[1],
                            slice_merge_tile[2], slice_merge_tile[3]};

  assign scan_out[0]   = slice_scan_out[0][1];
  assign scan_out[1]   = slice_scan_out[0][3];
  assign scan_out[2]   = switch_scan_out[0];
  assign scan_out[3]   = switch_scan_out[1];
  assign scan_out[4]   = slice_scan_out[2][1];
  assign scan_out[5]   = slice_scan_out[2][3];
  assign scan_out[6]   = slice_scan_out[3][1];
  assign scan_out[7]   = slice_scan_out[3][3];
  assign scan_out[8]   = 1'b0;

endmodule
