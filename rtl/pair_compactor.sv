// =============================================================================
// pair_compactor.sv - selected lanes to ordered pairs, pair cap
// =============================================================================

module pair_compactor
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [5:0]                           config_pair_cap,
  input  logic [TILE_BITS-1:0]                 config_tile_start,
  input  logic                                 config_tile_load,

  input  logic                                 compact,
  input  logic [LANES-1:0]                     selected,
  input  logic [LANES*BF16_BITS-1:0]           values,
  input  logic [BEAT_BITS-1:0]                 beat,
  input  logic                                 last,

  output logic [LANES-1:0]                     kept,
  output logic                                 kept_any,

  output logic [3:0]                           word_count,
  output logic [5:0]                           cap_next,
  output logic [(LANES+1)*QUEUE_WORD_BITS-1:0] words,

  output logic [3:0]                           entry_count,
  output logic [LANES*(LOCAL_WORD_BITS-1)-1:0] entries
);

  localparam int ENTRY_BITS = LOCAL_WORD_BITS - 1;
  localparam int SLICE_LSB  = BF16_BITS + 3;

  // ---------------------------------------------------------------------------
  // Tile number and cap
  // ---------------------------------------------------------------------------
  logic [TILE_BITS-1:0] tile_q;
  logic [5:0]           remaining_q;
  logic [5:0]           remaining;

  // The cap is taken from the configuration with beat 0 of every tile
  assign remaining = (beat == '0) ? config_pair_cap : remaining_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_q      <= '0;
      remaining_q <= '0;
    end else begin
      if (config_tile_load) begin
        tile_q <= config_tile_start;
      end else if (compact && last) begin
        tile_q <= tile_q + 1'b1;
      end

      remaining_q <= cap_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane ranks and cap
  // ---------------------------------------------------------------------------
  logic [3:0] rank [LANES];
  logic [3:0] selected_count;
  logic [3:0] kept_count;

  always_comb begin
    selected_count = '0;
    for (int i = 0; i < LANES; i++) begin
      rank[i]        = selected_count;
      selected_count = selected_count + 4'(selected[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      kept[i] = selected[i] && (6'(rank[i]) < remaining);
    end
  end

  assign kept_any   = (selected != '0) && (remaining != '0);
  assign kept_count = (6'(selected_count) < remaining) ? selected_count : remaining[3:0];
  assign cap_next   = compact ? remaining - 6'(kept_count) : remaining_q;

  // ---------------------------------------------------------------------------
  // Ordered pairs
  // ---------------------------------------------------------------------------
  // Bits 4:3 of the element number are left at zero: the slice does not know
  // its own number, and the pair switch fills them in from the slice port the
  // word arrived on.
  logic [PAIR_BITS-1:0]       pair [LANES];
  logic [PAIR_BITS-1:0]       ordered [LANES];
  logic [QUEUE_WORD_BITS-1:0] marker;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pair[i] = {tile_q, beat, 2'b00, 3'(i), values[BF16_BITS*i +: BF16_BITS]};
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      ordered[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (kept[i] && (rank[i] == 4'(j))) begin
          ordered[j] = ordered[j] | pair[i];
        end
      end
    end
  end

  assign marker = {1'b1, tile_q, 30'h0};

  // ---------------------------------------------------------------------------
  // Words for the local queue
  // ---------------------------------------------------------------------------
  assign word_count = kept_count + 4'(last);

  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      if ((j < LANES) && (4'(j) < kept_count)) begin
        words[QUEUE_WORD_BITS*j +: QUEUE_WORD_BITS] = {1'b0, ordered[j % LANES]};
      end else if (last && (4'(j) == kept_count)) begin
        words[QUEUE_WORD_BITS*j +: QUEUE_WORD_BITS] = marker;
      end else begin
        words[QUEUE_WORD_BITS*j +: QUEUE_WORD_BITS] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries for the staging queue
  // ---------------------------------------------------------------------------
  // Entry {marker_follows, group_last, end, pair} without element bits 4:3,
  // which are zero. The end marker of a tile rides as a flag on the beat's
  // last pair, so a beat never needs more than LANES entries. A last beat
  // without pairs stores the marker itself.
  always_comb begin
    entry_count = kept_count;
    for (int j = 0; j < LANES; j++) begin
      entries[ENTRY_BITS*j +: ENTRY_BITS] = {
        last && (4'(j + 1) == kept_count),
        4'(j + 1) == kept_count,
        1'b0,
        ordered[j][PAIR_BITS-1:SLICE_LSB+2],
        ordered[j][SLICE_LSB-1:0]
      };
    end

    if (last && (kept_count == '0)) begin
      entry_count              = 4'd1;
      entries[0 +: ENTRY_BITS] = {1'b0, 1'b1, marker[QUEUE_WORD_BITS-1:SLICE_LSB+2], marker[SLICE_LSB-1:0]};
    end
  end

endmodule
