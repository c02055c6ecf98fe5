// =============================================================================
// peer_unpacker.sv - steers one peer's flit words to slices
// =============================================================================

module peer_unpacker
  import are_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   head_valid,
  input  logic [FLIT_END_LSB+3:0]                head_flit,
  output logic                                   pop,

  input  logic [SLICES-1:0]                      fifo_full,
  output logic [SLICES-1:0]                      write_valid,
  output logic [SLICES-1:0][QUEUE_WORD_BITS-1:0] write_word
);

  localparam int SLICE_LSB = BF16_BITS + 3;

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------
  logic [3:0]                            pair_count;
  logic [TILE_BITS-1:0]                  tile;
  logic [SLICES-1:0]                     end_flags;
  logic [FLIT_PAIRS-1:0][PAIR_BITS-1:0]  pair;
  logic [FLIT_PAIRS-1:0]                 pair_present;

  assign pair_count = head_flit[FLIT_COUNT_LSB +: 4];
  assign tile       = head_flit[FLIT_TILE_LSB +: TILE_BITS];
  assign end_flags  = head_flit[FLIT_END_LSB +: SLICES];
  assign pair       = head_flit[FLIT_PAIRS*PAIR_BITS-1:0];

  always_comb begin
    for (int k = 0; k < FLIT_PAIRS; k++) begin
      pair_present[k] = 4'(k) < pair_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Words still to write
  // ---------------------------------------------------------------------------
  logic [FLIT_PAIRS-1:0] pairs_done_q;
  logic [SLICES-1:0]     markers_done_q;
  logic [FLIT_PAIRS-1:0] pairs_pending;
  logic [SLICES-1:0]     markers_pending;

  assign pairs_pending   = head_valid ? (pair_present & ~pairs_done_q) : '0;
  assign markers_pending = head_valid ? (end_flags & ~markers_done_q) : '0;

  // ---------------------------------------------------------------------------
  // Per-slice pick
  // ---------------------------------------------------------------------------
  // Each slice FIFO takes its lowest-numbered pending pair, and its end marker
  // only once no pair for it is left in the flit.
  logic [SLICES-1:0][FLIT_PAIRS-1:0] pick;
  logic [SLICES-1:0]                 write_pair;
  logic [SLICES-1:0]                 write_marker;
  logic [FLIT_PAIRS-1:0]             pairs_written;

  always_comb begin
    pairs_written = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic found;
      logic [PAIR_BITS-1:0] chosen;

      found  = 1'b0;
      chosen = '0;
      for (int k = 0; k < FLIT_PAIRS; k++) begin
        pick[s][k] = pairs_pending[k] && (pair[k][SLICE_LSB +: 2] == 2'(s)) && !found;
        found      = found || pick[s][k];
        chosen     = chosen | ({PAIR_BITS{pick[s][k]}} & pair[k]);
      end

      write_pair[s]   = found && !fifo_full[s];
      write_marker[s] = !found && markers_pending[s] && !fifo_full[s];
      write_valid[s]  = write_pair[s] || write_marker[s];
      write_word[s]   = found ? {1'b0, chosen}
                              : {1'b1, tile, {(PAIR_BITS - TILE_BITS){1'b0}}};

      if (write_pair[s]) begin
        pairs_written = pairs_written | pick[s];
      end
    end
  end

  assign pop = head_valid
               && ((pairs_pending & ~pairs_written) == '0)
               && ((markers_pending & ~write_marker) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_done_q   <= '0;
      markers_done_q <= '0;
    end else if (pop) begin
      pairs_done_q   <= '0;
      markers_done_q <= '0;
    end else begin
      pairs_done_q   <= pairs_done_q | pairs_written;
      markers_done_q <= markers_done_q | write_marker;
    end
  end

endmodule
