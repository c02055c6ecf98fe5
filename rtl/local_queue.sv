// =============================================================================
// local_queue.sv - banked local pair queue for the merge
// =============================================================================

module local_queue
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 enable,
  input  logic                                 reclassify,
  input  logic [TILE_BITS-1:0]                 tile,
  input  logic [TILE_BITS-1:0]                 tile_next,
  input  logic                                 tile_advance,

  input  logic                                 beat_valid,
  input  logic [3:0]                           beat_count,
  input  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] beat_words,
  output logic [7:0]                           free,

  input  logic                                 pop,
  output logic                                 head_valid,
  output logic                                 head_end,
  output logic                                 head_end_pop,
  output logic [OFFSET_BITS-1:0]               head_offset,
  output logic [BF16_BITS-1:0]                 head_value,
  output logic                                 stale_drop
);

  localparam int BEAT_WORDS   = LANES + 1;
  localparam int DEPTH        = LOCAL_QUEUE_DEPTH;
  localparam int BANKS        = 16;
  localparam int ROWS         = DEPTH / BANKS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int ROW_BITS     = $clog2(ROWS);

  // ---------------------------------------------------------------------------
  // Input beat register
  // ---------------------------------------------------------------------------

  logic                        beat_clk;
  logic                        beat_q_valid;
  logic [3:0]                  beat_q_count;
  logic [QUEUE_WORD_BITS-1:0]  beat_q_words [BEAT_WORDS];

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q_valid <= 1'b0;
    end else begin
      beat_q_valid <= beat_valid && beat_count != 4'd0;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_q_count <= beat_count;
    for (int k = 0; k < BEAT_WORDS; k++) begin
      beat_q_words[k] <= beat_words[k*QUEUE_WORD_BITS +: QUEUE_WORD_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Banked storage
  // ---------------------------------------------------------------------------

  // Entry e sits in bank e[3:0], row e[6:4]. A beat fills consecutive entries,
  // so its up to nine words land in nine different banks.
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [1:0]                  take_count;
  logic [QUEUE_WORD_BITS-1:0]  storage [DEPTH];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0]        word_index;
    logic                        bank_write;
    logic [ROW_BITS-1:0]         bank_row;
    logic [QUEUE_WORD_BITS-1:0]  bank_data;

    assign word_index  = BANK_BITS'(b) - write_pointer[BANK_BITS-1:0];
    assign bank_write  = beat_q_valid && {1'b0, word_index} < {1'b0, beat_q_count};
    assign bank_row    = ROW_BITS'((write_pointer + POINTER_BITS'(word_index)) >> BANK_BITS);

    always_comb begin
      bank_data = beat_q_words[0];
      for (int k = 1; k < BEAT_WORDS; k++) begin
        if (word_index == BANK_BITS'(k)) begin
          bank_data = beat_q_words[k];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                        row_clk;
      logic [QUEUE_WORD_BITS-1:0]  entry;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (bank_write && bank_row == ROW_BITS'(r)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entry <= bank_data;
      end

      assign storage[r*BANKS + b] = entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [3:0]                  written;
  logic [7:0]                  incoming;
  logic [7:0]                  free_before_take;
  logic [POINTER_BITS:0]       count_before_take;
  logic [POINTER_BITS-1:0]     read_pointer_next;
  logic [POINTER_BITS:0]       count_next;
  logic [7:0]                  free_next;

  assign written           = beat_q_valid ? beat_q_count : 4'd0;
  assign incoming          = beat_valid ? 8'(beat_count) : 8'd0;
  assign free_before_take  = free - incoming;
  assign count_before_take = count + (POINTER_BITS + 1)'(written);

  // The take count comes late from the merge loop, so each register picks
  // one of three sums prepared from early inputs.
  always_comb begin
    case (take_count)
      2'd1: begin
        read_pointer_next = read_pointer + POINTER_BITS'(1);
        count_next        = count_before_take - (POINTER_BITS + 1)'(1);
        free_next         = free_before_take + 8'd1;
      end
      2'd2: begin
        read_pointer_next = read_pointer + POINTER_BITS'(2);
        count_next        = count_before_take - (POINTER_BITS + 1)'(2);
        free_next         = free_before_take + 8'd2;
      end
      default: begin
        read_pointer_next = read_pointer;
        count_next        = count_before_take;
        free_next         = free_before_take;
      end
    endcase
  end

  // The free count already excludes the beat arriving this cycle, so the
  // sparsify side only has to count the beats it issues after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      free          <= 8'(DEPTH);
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(written);
      read_pointer  <= read_pointer_next;
      count         <= count_next;
      free          <= free_next;
    end
  end

  // Read side copies of the pointer: a row select per bank and a bank select
  // per quarter of the word, each with a small fanout.
  localparam int READ_SLICES = 4;
  localparam int SLICE_WIDTH = (QUEUE_WORD_BITS + READ_SLICES - 1) / READ_SLICES;

  logic [BANKS-1:0][ROW_BITS-1:0]        read_row;
  logic [READ_SLICES-1:0][BANK_BITS-1:0] read_bank;
  logic [BANKS-1:0][QUEUE_WORD_BITS-1:0] bank_head;
  logic [QUEUE_WORD_BITS-1:0]            stored_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row  <= '0;
      read_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_row[b] <= read_pointer_next[POINTER_BITS-1:BANK_BITS];
      end
      for (int q = 0; q < READ_SLICES; q++) begin
        read_bank[q] <= read_pointer_next[BANK_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_head[b] = storage[int'(read_row[b])*BANKS + b];
    end
    for (int i = 0; i < QUEUE_WORD_BITS; i++) begin
      stored_word[i] = bank_head[read_bank[i / SLICE_WIDTH]][i];
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic [1:0] fresh_count;

  assign fresh_count = !beat_q_valid         ? 2'd0
                     : beat_q_count == 4'd1  ? 2'd1
                     :                         2'd2;

  head_filter u_head_filter (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .reclassify   (reclassify),
    .tile         (tile),
    .tile_next    (tile_next),
    .tile_advance (tile_advance),
    .stored_valid (count != '0),
    .stored_word  (stored_word),
    .fresh_count  (fresh_count),
    .fresh_word0  (beat_q_words[0]),
    .fresh_word1  (beat_q_words[1]),
    .take_count   (take_count),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_end_pop (head_end_pop),
    .head_offset  (head_offset),
    .head_value   (head_value),
    .stale_drop   (stale_drop)
  );

endmodule
