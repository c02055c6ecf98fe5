// =============================================================================
// dense_readout.sv - dense BF16 tile readout of the accumulators
// =============================================================================

module dense_readout
  import are_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          started,
  input  logic                          tile_load,
  input  logic                          tile_start,

  input  logic                          merge_advance,
  input  logic [9:0]                    merge_floor_group,
  output logic                          merge_ahead,

  input  logic                          inflight_valid,
  input  logic                          inflight_tile,
  input  logic [8:0]                    inflight_group,

  output logic                          read_go,
  output logic [8:0]                    read_group,
  output logic                          read_tile,
  input  logic [3:0][63:0]              read_data,
  input  logic [3:0]                    read_written,

  output logic                          dense_valid,
  output logic [QUARTER_BITS-1:0]       dense_data,
  output logic                          dense_last,
  input  logic                          dense_credit
);

  localparam logic [9:0] ALL_GROUPS = 10'd512;
  localparam logic [8:0] LAST_GROUP = 9'd511;

  // ---------------------------------------------------------------------------
  // Safe group limit
  // ---------------------------------------------------------------------------

  // Groups below the limit have no sum left in flight and none still to come
  // from the merge. The last group waits for the merge to finish the tile.
  // Both inputs only move forward inside a tile, so a limit one cycle old is
  // safe. When the last group is read, the limit of the next tile is loaded
  // instead, so the readout runs on without a gap. The floor then already
  // belongs to the next tile, because the last group is read at least two
  // cycles after the merge left the tile.
  logic [9:0] limit;
  logic [9:0] inflight_limit;
  logic [9:0] merge_limit;
  logic [9:0] next_inflight_limit;
  logic [9:0] floor_limit;
  logic       tile_finished;

  assign inflight_limit = (inflight_valid && inflight_tile == read_tile)
                        ? {1'b0, inflight_group}
                        : ALL_GROUPS;

  assign next_inflight_limit = (inflight_valid && inflight_tile != read_tile)
                             ? {1'b0, inflight_group}
                             : ALL_GROUPS;

  assign floor_limit = merge_floor_group > 10'(LAST_GROUP) ? 10'(LAST_GROUP) : merge_floor_group;

  assign merge_limit = merge_ahead ? ALL_GROUPS : floor_limit;

  assign tile_finished = read_go && read_group == LAST_GROUP;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= '0;
    end else begin
      if (tile_finished) begin
        limit <= next_inflight_limit < floor_limit ? next_inflight_limit : floor_limit;
      end else begin
        limit <= inflight_limit < merge_limit ? inflight_limit : merge_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencing
  // ---------------------------------------------------------------------------

  logic [3:0] credits;

  assign read_go = started && credits != 4'd0 && {1'b0, read_group} < limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_group  <= '0;
      read_tile   <= 1'b0;
      merge_ahead <= 1'b0;
      credits     <= 4'(DENSE_CREDITS);
    end else begin
      if (tile_load && !started) begin
        read_tile <= tile_start;
      end else if (tile_finished) begin
        read_tile <= ~read_tile;
      end

      if (read_go) begin
        read_group <= read_group + 1'b1;
      end

      if (merge_advance) begin
        merge_ahead <= 1'b1;
      end else if (tile_finished) begin
        merge_ahead <= 1'b0;
      end

      credits <= credits - 4'(read_go) + 4'(dense_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and output register
  // ---------------------------------------------------------------------------

  logic read_valid;
  logic read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      dense_valid <= 1'b0;
    end else begin
      read_valid  <= read_go;
      dense_valid <= read_valid;
    end
  end

  // The last flags are reset so that dense_last is known while no word is
  // valid
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else if (read_go) begin
      read_last <= read_group == LAST_GROUP;
    end
  end

  logic [SLICE_ELEMENTS-1:0][BF16_BITS-1:0] rounded;

  for (genvar l = 0; l < SLICE_ELEMENTS; l++) begin : g_lane
    fp32_to_bf16 u_round (
      .value (read_data[l / 2][32 * (l % 2) +: 32]),
      .bf16  (rounded[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dense_last <= 1'b0;
    end else if (read_valid) begin
      dense_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int l = 0; l < SLICE_ELEMENTS; l++) begin
        dense_data[BF16_BITS*l +: BF16_BITS] <= read_written[l / 2] ? rounded[l] : 16'h0000;
      end
    end
  end

endmodule
