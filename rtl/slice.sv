// =============================================================================
// slice.sv - slice partition with registered ports
// =============================================================================

module slice
  import are_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]          scan_out,

  input  logic [5:0]                       config_pair_cap,
  input  logic [7:0]                       config_hist_base,
  input  logic [7:0]                       config_rank,
  input  logic [TILE_BITS-1:0]             config_tile_start,
  input  logic                             config_tile_load,
  input  logic                             config_clear_status,
  output logic                             status_ready,
  output logic                             status_stale_drop,
  output logic [TILE_BITS-1:0]             status_merge_tile,

  input  logic                             ingress_valid,
  input  logic [QUARTER_BITS-1:0]          ingress_data,
  input  logic                             ingress_last,
  input  logic [THRESHOLD_BITS-1:0]        threshold_value,
  output logic                             ingress_credit,

  output logic                             histogram_valid,
  output logic [COUNT_BITS-1:0]            histogram_count,
  output logic                             histogram_last,

  output logic                             dense_valid,
  output logic [QUARTER_BITS-1:0]          dense_data,
  output logic                             dense_last,
  input  logic                             dense_credit,

  output logic                             local_pair_valid,
  output logic [LOCAL_WORD_BITS-1:0]       local_pair_data,
  input  logic                             egress_credit_return,

  input  logic [PEERS-1:0]                 peer_pair_valid,
  input  logic [PEERS*QUEUE_WORD_BITS-1:0] peer_pair_data,
  output logic [PEERS-1:0]                 peer_pair_credit
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                             rst_q;
  logic [5:0]                       pair_cap_q;
  logic [7:0]                       hist_base_q;
  logic [7:0]                       rank_q;
  logic [TILE_BITS-1:0]             tile_start_q;
  logic                             tile_load_q;
  logic                             clear_status_q;
  logic                             ingress_valid_q;
  logic                             ingress_last_q;
  logic                             egress_credit_return_q;
  logic                             dense_credit_q;
  logic [PEERS-1:0]                 peer_pair_valid_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst;
    pair_cap_q   <= config_pair_cap;
    hist_base_q  <= config_hist_base;
    rank_q       <= config_rank;
    tile_start_q <= config_tile_start;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tile_load_q            <= 1'b0;
      clear_status_q         <= 1'b0;
      ingress_valid_q        <= 1'b0;
      ingress_last_q         <= 1'b0;
      egress_credit_return_q <= 1'b0;
      dense_credit_q         <= 1'b0;
      peer_pair_valid_q      <= '0;
    end else begin
      tile_load_q            <= config_tile_load;
      clear_status_q         <= config_clear_status;
      ingress_valid_q        <= ingress_valid;
      ingress_last_q         <= ingress_last;
      egress_credit_return_q <= egress_credit_return;
      dense_credit_q         <= dense_credit;
      peer_pair_valid_q      <= peer_pair_valid;
    end
  end

  logic                            ingress_clk;
  logic [QUARTER_BITS-1:0]         ingress_data_q;
  logic [THRESHOLD_BITS-1:0]       threshold_q;

  clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_data_q <= ingress_data;
    threshold_q    <= threshold_value;
  end

  logic [PEERS*QUEUE_WORD_BITS-1:0] peer_pair_data_q;

  for (genvar p = 0; p < PEERS; p++) begin : g_peer_input
    logic                       peer_clk;
    logic [QUEUE_WORD_BITS-1:0] data_q;

    clock_gate u_peer_gate (
      .clk         (clk),
      .enable      (peer_pair_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (peer_clk)
    );

    always_ff @(posedge peer_clk) begin
      data_q <= peer_pair_data[QUEUE_WORD_BITS*p +: QUEUE_WORD_BITS];
    end

    assign peer_pair_data_q[QUEUE_WORD_BITS*p +: QUEUE_WORD_BITS] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Sparsify and merge halves
  // ---------------------------------------------------------------------------
  logic                                 ready;
  logic                                 credit;
  logic                                 histogram_word_valid;
  logic [COUNT_BITS-1:0]                histogram_word;
  logic                                 histogram_word_last;
  logic                                 pair_valid;
  logic [LOCAL_WORD_BITS-1:0]           pair_data;
  logic                                 local_beat_valid;
  logic [3:0]                           local_beat_count;
  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] local_beat_words;
  logic [7:0]                           local_queue_free;
  logic                                 stale_drop;
  logic [TILE_BITS-1:0]                 merge_tile;
  logic                                 dense_word_valid;
  logic [QUARTER_BITS-1:0]              dense_word;
  logic                                 dense_word_last;
  logic [PEERS-1:0]                     peer_credit;

  sparsify_path u_sparsify_path (
    .clk                  (clk),
    .rst                  (rst_q),
    .scan_en              (scan_en),
    .config_pair_cap      (pair_cap_q),
    .config_hist_base     (hist_base_q),
    .config_tile_start    (tile_start_q),
    .config_tile_load     (tile_load_q),
    .status_ready         (ready),
    .ingress_valid        (ingress_valid_q),
    .ingress_data         (ingress_data_q),
    .ingress_last         (ingress_last_q),
    .threshold_value      (threshold_q),
    .ingress_credit       (credit),
    .histogram_valid      (histogram_word_valid),
    .histogram_count      (histogram_word),
    .histogram_last       (histogram_word_last),
    .local_pair_valid     (pair_valid),
    .local_pair_data      (pair_data),
    .egress_credit_return (egress_credit_return_q),
    .local_beat_valid     (local_beat_valid),
    .local_beat_count     (local_beat_count),
    .local_beat_words     (local_beat_words),
    .local_queue_free     (local_queue_free)
  );

  merge_path u_merge_path (
    .clk                 (clk),
    .rst                 (rst_q),
    .scan_en             (scan_en),
    .local_beat_valid    (local_beat_valid),
    .local_beat_count    (local_beat_count),
    .local_beat_words    (local_beat_words),
    .local_queue_free    (local_queue_free),
    .config_rank         (rank_q),
    .config_tile_start   (tile_start_q),
    .config_tile_load    (tile_load_q),
    .config_clear_status (clear_status_q),
    .peer_pair_valid     (peer_pair_valid_q),
    .peer_pair_data      (peer_pair_data_q),
    .peer_pair_credit    (peer_credit),
    .dense_valid         (dense_word_valid),
    .dense_data          (dense_word),
    .dense_last          (dense_word_last),
    .dense_credit        (dense_credit_q),
    .status_stale_drop   (stale_drop),
    .status_merge_tile   (merge_tile)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic                       status_ready_q;
  logic                       status_stale_drop_q;
  logic [TILE_BITS-1:0]       status_merge_tile_q;
  logic                       ingress_credit_q;
  logic                       histogram_valid_q;
  logic [COUNT_BITS-1:0]      histogram_count_q;
  logic                       histogram_last_q;
  logic                       dense_valid_q;
  logic                       dense_last_q;
  logic                       local_pair_valid_q;
  logic [PEERS-1:0]           peer_pair_credit_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      status_ready_q      <= 1'b0;
      status_stale_drop_q <= 1'b0;
      ingress_credit_q    <= 1'b0;
      histogram_valid_q   <= 1'b0;
      histogram_last_q    <= 1'b0;
      dense_valid_q       <= 1'b0;
      dense_last_q        <= 1'b0;
      local_pair_valid_q  <= 1'b0;
      peer_pair_credit_q  <= '0;
    end else begin
      status_ready_q      <= ready;
      status_stale_drop_q <= stale_drop;
      ingress_credit_q    <= credit;
      histogram_valid_q   <= histogram_word_valid;
      histogram_last_q    <= histogram_word_last;
      dense_valid_q       <= dense_word_valid;
      dense_last_q        <= dense_word_last;
      local_pair_valid_q  <= pair_valid;
      peer_pair_credit_q  <= peer_credit;
    end
  end

  always_ff @(posedge clk) begin
    status_merge_tile_q <= merge_tile;
    histogram_count_q   <= histogram_word;
  end

  logic                       dense_clk;
  logic [QUARTER_BITS-1:0]    dense_data_q;
  logic                       pair_clk;
  logic [LOCAL_WORD_BITS-1:0] local_pair_data_q;

  clock_gate u_dense_gate (
    .clk         (clk),
    .enable      (dense_word_valid),
    .test_enable (scan_en),
    .gated_clk   (dense_clk)
  );

  always_ff @(posedge dense_clk) begin
    dense_data_q <= dense_word;
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    local_pair_data_q <= pair_data;
  end

  assign status_ready      = status_ready_q;
  assign status_stale_drop = status_stale_drop_q;
  assign status_merge_tile = status_merge_tile_q;
  assign ingress_credit    = ingress_credit_q;
  assign histogram_valid   = histogram_valid_q;
  assign histogram_count   = histogram_count_q;
  assign histogram_last    = histogram_last_q;
  assign dense_valid       = dense_valid_q;
  assign dense_data        = dense_data_q;
  assign dense_last        = dense_last_q;
  assign local_pair_valid  = local_pair_valid_q;
  assign local_pair_data   = local_pair_data_q;
  assign peer_pair_credit  = peer_pair_credit_q;

endmodule
