// =============================================================================
// flit_packer.sv - tile-ordered egress flit packer
// =============================================================================

module flit_packer
  import are_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0]                      head_valid,
  input  logic [SLICES-1:0][LOCAL_WORD_BITS-1:0] head_word,
  input  logic [SLICES-1:0]                      more_words,
  output logic [SLICES-1:0]                      pop,

  output logic                                   egress_valid,
  output logic                                   egress_last,
  output logic [FLIT_BITS-1:0]                   egress_data,
  input  logic                                   egress_credit
);

  localparam int END_BIT  = QUEUE_WORD_BITS - 1;
  localparam int TILE_LSB = PAIR_BITS - TILE_BITS;

  // ---------------------------------------------------------------------------
  // Egress tile
  // ---------------------------------------------------------------------------
  logic [TILE_BITS-1:0] egress_tile_q;
  logic                 egress_tile_valid_q;
  logic [SLICES-1:0]    ended_q;
  logic [TILE_BITS-1:0] first_tile;

  // The first head to appear after reset names the egress tile; the lowest
  // slice wins a tie. All slices start on the same tile, so they agree.
  always_comb begin
    first_tile = head_word[SLICES-1][TILE_LSB +: TILE_BITS];
    for (int s = SLICES - 2; s >= 0; s--) begin
      if (head_valid[s]) begin
        first_tile = head_word[s][TILE_LSB +: TILE_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word selection
  // ---------------------------------------------------------------------------
  // Each slice sends its tiles in order and ends every tile with a marker, so
  // the head of a slice that has not ended is a word of the egress tile. Its
  // tile number is not compared, which keeps the compare off the pop path.
  logic [3:0]                           build_count_q;
  logic [SLICES-1:0]                    build_flags_q;
  logic [SLICES-1:0]                    eligible;
  logic [SLICES-1:0]                    pair_offer;
  logic [SLICES-1:0]                    pair_take;
  logic [SLICES-1:0]                    marker_take;
  logic [SLICES-1:0][3:0]               target_slot;
  logic [3:0]                           taken_count;

  always_comb begin
    logic [3:0] ahead;

    ahead       = '0;
    taken_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      eligible[s]    = egress_tile_valid_q && head_valid[s] && !ended_q[s];
      pair_offer[s]  = eligible[s] && !head_word[s][END_BIT];
      marker_take[s] = eligible[s] && head_word[s][END_BIT];
      target_slot[s] = build_count_q + ahead;
      pair_take[s]   = pair_offer[s] && (target_slot[s] < 4'(FLIT_PAIRS));
      ahead          = ahead + 4'(pair_offer[s]);
      taken_count    = taken_count + 4'(pair_take[s]);
    end
  end

  assign pop = pair_take | marker_take;

  // ---------------------------------------------------------------------------
  // Close decision
  // ---------------------------------------------------------------------------
  logic [3:0]        new_count;
  logic [SLICES-1:0] new_flags;
  logic [SLICES-1:0] ended_next;
  logic [SLICES-1:0] waiting;
  logic              tile_done;
  logic              close;
  logic              send;
  logic [2:0]        credit_count_q;

  assign new_count  = build_count_q + taken_count;
  assign new_flags  = build_flags_q | marker_take;
  assign ended_next = ended_q | marker_take;
  assign tile_done  = &ended_next;

  // Words behind the head of a slice that has not ended belong to the egress
  // tile, so the flit stays open while any of them is in a buffer.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      waiting[s] = !ended_next[s]
                   && (pop[s] ? more_words[s] : (head_valid[s] || more_words[s]));
    end
  end

  assign close = ((new_count != '0) || (new_flags != '0))
                 && ((new_count == 4'(FLIT_PAIRS)) || (waiting == '0));
  assign send  = close && (credit_count_q != '0);

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------
  logic [FLIT_PAIRS-1:0] slot_valid_q;
  logic [FLIT_PAIRS-1:0] slot_written;
  logic                  egress_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_tile_q       <= '0;
      egress_tile_valid_q <= 1'b0;
      ended_q             <= '0;
      build_count_q       <= '0;
      build_flags_q       <= '0;
      slot_valid_q        <= '0;
    end else begin
      if (!egress_tile_valid_q && (head_valid != '0)) begin
        egress_tile_q       <= first_tile;
        egress_tile_valid_q <= 1'b1;
      end

      if (send) begin
        build_count_q <= '0;
        build_flags_q <= '0;
        slot_valid_q  <= '0;
        if (tile_done) begin
          egress_tile_q <= egress_tile_q + 1'b1;
          ended_q       <= '0;
        end else begin
          ended_q <= ended_next;
        end
      end else begin
        build_count_q <= new_count;
        build_flags_q <= new_flags;
        slot_valid_q  <= slot_valid_q | slot_written;
        ended_q       <= ended_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_credit_q <= 1'b0;
      credit_count_q  <= 3'(EGRESS_FLIT_CREDITS);
    end else begin
      egress_credit_q <= egress_credit;
      credit_count_q  <= credit_count_q + 3'(egress_credit_q) - 3'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Pair slots
  // ---------------------------------------------------------------------------
  logic [FLIT_PAIRS-1:0][PAIR_BITS-1:0] slot_in;
  logic [FLIT_PAIRS-1:0]                slot_clk;
  logic [FLIT_PAIRS-1:0][PAIR_BITS-1:0] flit_pairs;

  always_comb begin
    for (int j = 0; j < FLIT_PAIRS; j++) begin
      slot_written[j] = 1'b0;
      slot_in[j]      = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (pair_take[s] && (target_slot[s] == 4'(j))) begin
          slot_written[j] = 1'b1;
          slot_in[j]      = slot_in[j] | head_word[s][PAIR_BITS-1:0];
        end
      end
    end
  end

  for (genvar j = 0; j < FLIT_PAIRS; j++) begin : gen_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_written[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[j])
    );

    logic [PAIR_BITS-1:0] slot_q;

    always_ff @(posedge slot_clk[j]) begin
      slot_q <= slot_in[j];
    end

    assign flit_pairs[j] = slot_written[j] ? slot_in[j]
                         : (slot_valid_q[j] ? slot_q : '0);
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                 egress_valid_q;
  logic                 egress_last_q;
  logic [FLIT_BITS-1:0] egress_data_q;
  logic                 egress_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid_q <= 1'b0;
      egress_last_q  <= 1'b0;
    end else begin
      egress_valid_q <= send;
      egress_last_q  <= send && tile_done;
    end
  end

  // The data register follows the flit under construction rather than
  // loading on send, because send arrives too late for the gate's enable. It
  // holds the sent flit once the packer is idle.
  logic egress_load;

  assign egress_load = (build_count_q != '0) || (build_flags_q != '0) || (eligible != '0);

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_data_q <= {6'b0, new_flags, egress_tile_q, new_count, flit_pairs};
  end

  assign egress_valid = egress_valid_q;
  assign egress_last  = egress_last_q;
  assign egress_data  = egress_data_q;

endmodule
