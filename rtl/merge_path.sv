// =============================================================================
// merge_path.sv - slice merge, accumulation and dense readout
// =============================================================================

module merge_path
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 local_beat_valid,
  input  logic [3:0]                           local_beat_count,
  input  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] local_beat_words,
  output logic [7:0]                           local_queue_free,

  input  logic [7:0]                           config_rank,
  input  logic [TILE_BITS-1:0]                 config_tile_start,
  input  logic                                 config_tile_load,
  input  logic                                 config_clear_status,

  input  logic [PEERS-1:0]                     peer_pair_valid,
  input  logic [PEERS*QUEUE_WORD_BITS-1:0]     peer_pair_data,
  output logic [PEERS-1:0]                     peer_pair_credit,

  output logic                                 dense_valid,
  output logic [QUARTER_BITS-1:0]              dense_data,
  output logic                                 dense_last,
  input  logic                                 dense_credit,

  output logic                                 status_stale_drop,
  output logic [TILE_BITS-1:0]                 status_merge_tile
);

  // ---------------------------------------------------------------------------
  // Merge tile and start
  // ---------------------------------------------------------------------------

  // A tile load sets the merge tile, and the next cycle sets the tile after
  // it and classifies the heads again. The merge and the readout start one
  // cycle later, once the merge floor has seen the new classification.
  logic                  started;
  logic                  load_accepted;
  logic                  reclassify;
  logic                  start_pending;
  logic [TILE_BITS-1:0]  merge_tile;
  logic [TILE_BITS-1:0]  merge_tile_next;
  logic                  tile_advance;

  assign load_accepted = config_tile_load && !started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started         <= 1'b0;
      reclassify      <= 1'b0;
      start_pending   <= 1'b0;
      merge_tile      <= '0;
      merge_tile_next <= TILE_BITS'(1);
    end else begin
      reclassify    <= load_accepted;
      start_pending <= reclassify;
      if (start_pending) begin
        started <= 1'b1;
      end

      if (load_accepted) begin
        merge_tile <= config_tile_start;
      end else if (reclassify) begin
        merge_tile_next <= merge_tile + 1'b1;
      end else if (tile_advance) begin
        merge_tile      <= merge_tile_next;
        merge_tile_next <= merge_tile_next + 1'b1;
      end
    end
  end

  assign status_merge_tile = merge_tile;

  // ---------------------------------------------------------------------------
  // Stream queues
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0]                   head_valid;
  logic [STREAMS-1:0]                   head_end;
  logic [STREAMS-1:0]                   head_end_pop;
  logic [STREAMS-1:0][OFFSET_BITS-1:0]  head_offset;
  logic [STREAMS-1:0][BF16_BITS-1:0]    head_value;
  logic [STREAMS-1:0]                   pop;
  logic [STREAMS-1:0]                   stale_drop;

  local_queue u_local_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .enable       (started),
    .reclassify   (reclassify),
    .tile         (merge_tile),
    .tile_next    (merge_tile_next),
    .tile_advance (tile_advance),
    .beat_valid   (local_beat_valid),
    .beat_count   (local_beat_count),
    .beat_words   (local_beat_words),
    .free         (local_queue_free),
    .pop          (pop[0]),
    .head_valid   (head_valid[0]),
    .head_end     (head_end[0]),
    .head_end_pop (head_end_pop[0]),
    .head_offset  (head_offset[0]),
    .head_value   (head_value[0]),
    .stale_drop   (stale_drop[0])
  );

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    peer_head_queue u_peer_head_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .enable       (started),
      .reclassify   (reclassify),
      .tile         (merge_tile),
      .tile_next    (merge_tile_next),
      .tile_advance (tile_advance),
      .push_valid   (peer_pair_valid[p]),
      .push_word    (peer_pair_data[p*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
      .credit       (peer_pair_credit[p]),
      .pop          (pop[p+1]),
      .head_valid   (head_valid[p+1]),
      .head_end     (head_end[p+1]),
      .head_end_pop (head_end_pop[p+1]),
      .head_offset  (head_offset[p+1]),
      .head_value   (head_value[p+1]),
      .stale_drop   (stale_drop[p+1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || config_clear_status) begin
      status_stale_drop <= 1'b0;
    end else if (|stale_drop) begin
      status_stale_drop <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge unit
  // ---------------------------------------------------------------------------

  // The merge does not close a tile while the readout is still one tile
  // behind, so at most two tiles are ever in the banks.
  logic                                 hold;
  logic                                 banks_full;
  logic                                 merge_ahead;
  logic                                 merge_valid;
  logic [OFFSET_BITS-1:0]               merge_offset;
  logic [STREAMS-1:0]                   merge_present;
  logic [STREAMS-1:0][BF16_BITS-1:0]    merge_value;
  logic [OFFSET_BITS:0]                 merge_floor;

  assign hold = !started || banks_full || (merge_ahead && (&head_end));

  merge_unit u_merge_unit (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_end_pop (head_end_pop),
    .head_offset  (head_offset),
    .head_value   (head_value),
    .pop          (pop),
    .tile_advance (tile_advance),
    .out_valid    (merge_valid),
    .out_offset   (merge_offset),
    .out_present  (merge_present),
    .out_value    (merge_value),
    // verilator lint_off PINCONNECTEMPTY
    .tile_done    (),
    // verilator lint_on PINCONNECTEMPTY
    .floor_offset (merge_floor)
  );

  // ---------------------------------------------------------------------------
  // Adder tree
  // ---------------------------------------------------------------------------

  // An output of the merge never follows a tile change directly, so the
  // current tile is also the tile of the registered output.
  logic                    sum_valid;
  logic [OFFSET_BITS-1:0]  sum_offset;
  logic                    sum_tile;
  logic [FP32_BITS-1:0]    sum_value;
  logic                    adder_busy;
  logic                    adder_oldest_valid;
  logic                    adder_oldest_tile;
  logic [8:0]              adder_oldest_group;

  merge_adder u_merge_adder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .config_rank   (config_rank),
    .in_valid      (merge_valid),
    .in_offset     (merge_offset),
    .in_tile       (merge_tile[0]),
    .in_present    (merge_present),
    .in_value      (merge_value),
    .sum_valid     (sum_valid),
    .sum_offset    (sum_offset),
    .sum_tile      (sum_tile),
    .sum_value     (sum_value),
    .busy          (adder_busy),
    .oldest_valid  (adder_oldest_valid),
    .oldest_tile   (adder_oldest_tile),
    .oldest_group  (adder_oldest_group)
  );

  // ---------------------------------------------------------------------------
  // Accumulator banks and readout
  // ---------------------------------------------------------------------------

  logic                    read_go;
  logic [8:0]              read_group;
  logic                    read_tile;
  logic [3:0][63:0]        read_data;
  logic [3:0]              read_written;
  logic                    banks_oldest_valid;
  logic                    banks_oldest_tile;
  logic [8:0]              banks_oldest_group;

  accumulator_banks u_accumulator_banks (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sum_issue    (merge_valid),
    .pipe_busy    (merge_valid | adder_busy),
    .merge_floor  (merge_floor),
    .merge_tile   (merge_tile[0]),
    .sum_valid    (sum_valid),
    .sum_offset   (sum_offset),
    .sum_tile     (sum_tile),
    .sum_value    (sum_value),
    .full         (banks_full),
    .read_go      (read_go),
    .read_group   (read_group),
    .read_tile    (read_tile),
    .read_data    (read_data),
    .read_written (read_written),
    .oldest_valid (banks_oldest_valid),
    .oldest_tile  (banks_oldest_tile),
    .oldest_group (banks_oldest_group)
  );

  logic                    inflight_valid;
  logic                    inflight_tile;
  logic [8:0]              inflight_group;

  always_comb begin
    if (banks_oldest_valid) begin
      inflight_valid = 1'b1;
      inflight_tile  = banks_oldest_tile;
      inflight_group = banks_oldest_group;
    end else if (adder_oldest_valid) begin
      inflight_valid = 1'b1;
      inflight_tile  = adder_oldest_tile;
      inflight_group = adder_oldest_group;
    end else begin
      inflight_valid = merge_valid;
      inflight_tile  = merge_tile[0];
      inflight_group = merge_offset[OFFSET_BITS-1:3];
    end
  end

  dense_readout u_dense_readout (
    .clk               (clk),
    .rst               (rst),
    .started           (started),
    .tile_load         (load_accepted),
    .tile_start        (config_tile_start[0]),
    .merge_advance     (tile_advance),
    .merge_floor_group (merge_floor[OFFSET_BITS:3]),
    .merge_ahead       (merge_ahead),
    .inflight_valid    (inflight_valid),
    .inflight_tile     (inflight_tile),
    .inflight_group    (inflight_group),
    .read_go           (read_go),
    .read_group        (read_group),
    .read_tile         (read_tile),
    .read_data         (read_data),
    .read_written      (read_written),
    .dense_valid       (dense_valid),
    .dense_data        (dense_data),
    .dense_last        (dense_last),
    .dense_credit      (dense_credit)
  );

endmodule
