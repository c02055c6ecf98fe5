// =============================================================================
// peer_unpacker.sv - steers one peer's flit words to slices
// =============================================================================

module peer_unpacker
  import are_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   head_valid,
  input  logic                                   head_sequence,
  input  logic [SLICES-1:0][FLIT_PAIRS-1:0]      head_slice_pairs,
  input  logic [SLICES-1:0]                      head_end_flags,
  input  logic [TILE_BITS-1:0]                   head_tile,
  input  logic [FLIT_PAIRS-1:0][PAIR_BITS-1:0]   head_pairs,
  output logic                                   pop,

  input  logic [SLICES-1:0]                      fifo_full,
  output logic [SLICES-1:0]                      write_valid,
  output logic [SLICES-1:0][QUEUE_WORD_BITS-1:0] write_word
);

  // ---------------------------------------------------------------------------
  // Words still to write
  // ---------------------------------------------------------------------------
  // The done bits carry the sequence bit of the flit they belong to and read
  // as zero once the head has moved on. A pop then needs no clear, which
  // keeps it off these flops.
  logic [FLIT_PAIRS-1:0]             pairs_done_q;
  logic [SLICES-1:0]                 markers_done_q;
  logic                              done_sequence_q;
  logic                              done_current;
  logic [FLIT_PAIRS-1:0]             pairs_done;
  logic [SLICES-1:0]                 markers_done;
  logic [SLICES-1:0][FLIT_PAIRS-1:0] slice_pending;
  logic [SLICES-1:0]                 markers_pending;

  assign done_current = done_sequence_q == head_sequence;
  assign pairs_done   = done_current ? pairs_done_q : '0;
  assign markers_done = done_current ? markers_done_q : '0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_pending[s] = head_valid ? (head_slice_pairs[s] & ~pairs_done) : '0;
    end
  end

  assign markers_pending = head_valid ? (head_end_flags & ~markers_done) : '0;

  // ---------------------------------------------------------------------------
  // Per-slice pick
  // ---------------------------------------------------------------------------
  // Each slice FIFO takes its lowest-numbered pending pair, and its end marker
  // only once no pair for it is left in the flit.
  logic [SLICES-1:0][FLIT_PAIRS-1:0] lower_pending;
  logic [SLICES-1:0][FLIT_PAIRS-1:0] pick;
  logic [SLICES-1:0]                 found;
  logic [SLICES-1:0]                 several;
  logic [SLICES-1:0]                 write_pair;
  logic [SLICES-1:0]                 write_marker;
  logic [SLICES-1:0]                 slice_clear;
  logic [FLIT_PAIRS-1:0]             pairs_written;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lower_pending[s][0] = 1'b0;
      for (int k = 1; k < FLIT_PAIRS; k++) begin
        lower_pending[s][k] = lower_pending[s][k - 1] || slice_pending[s][k - 1];
      end

      pick[s]    = slice_pending[s] & ~lower_pending[s];
      found[s]   = slice_pending[s] != '0;
      several[s] = (slice_pending[s] & lower_pending[s]) != '0;
    end
  end

  always_comb begin
    pairs_written = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [PAIR_BITS-1:0] chosen;

      chosen = '0;
      for (int k = 0; k < FLIT_PAIRS; k++) begin
        chosen = chosen | ({PAIR_BITS{pick[s][k]}} & head_pairs[k]);
      end

      write_pair[s]   = found[s] && !fifo_full[s];
      write_marker[s] = !found[s] && markers_pending[s] && !fifo_full[s];
      write_valid[s]  = write_pair[s] || write_marker[s];
      write_word[s]   = found[s] ? {1'b0, chosen}
                                 : {1'b1, head_tile, {(PAIR_BITS - TILE_BITS){1'b0}}};

      // All that is left for this slice goes out in this cycle
      slice_clear[s] = found[s] ? (!several[s] && !markers_pending[s] && !fifo_full[s])
                                : (!markers_pending[s] || !fifo_full[s]);

      if (write_pair[s]) begin
        pairs_written = pairs_written | pick[s];
      end
    end
  end

  assign pop = head_valid && (slice_clear == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_done_q    <= '0;
      markers_done_q  <= '0;
      done_sequence_q <= 1'b0;
    end else begin
      pairs_done_q    <= pairs_done | pairs_written;
      markers_done_q  <= markers_done | write_marker;
      done_sequence_q <= head_sequence;
    end
  end

endmodule
