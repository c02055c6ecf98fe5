// =============================================================================
// peer_head_queue.sv - peer stream head queue for the merge
// =============================================================================

module peer_head_queue
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        enable,
  input  logic                        reclassify,
  input  logic [TILE_BITS-1:0]        tile,
  input  logic [TILE_BITS-1:0]        tile_next,
  input  logic                        tile_advance,

  input  logic                        push_valid,
  input  logic [QUEUE_WORD_BITS-1:0]  push_word,
  output logic                        credit,

  input  logic                        pop,
  output logic                        head_valid,
  output logic                        head_end,
  output logic                        head_end_pop,
  output logic [OFFSET_BITS-1:0]      head_offset,
  output logic [BF16_BITS-1:0]        head_value,
  output logic                        stale_drop
);

  localparam int DEPTH        = PEER_HEAD_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [1:0]                  take_count;
  logic [QUEUE_WORD_BITS-1:0]  storage [DEPTH];

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic                        row_clk;
    logic [QUEUE_WORD_BITS-1:0]  entry;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer == POINTER_BITS'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= push_word;
    end

    assign storage[r] = entry;
  end

  // Words taken by the output stage leave storage, and each one returns a
  // credit. A word taken in its push cycle was never held in a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(take_count);
      count         <= count + (POINTER_BITS + 1)'(push_valid) - (POINTER_BITS + 1)'(take_count);
      credit        <= take_count != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  head_filter u_head_filter (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .reclassify   (reclassify),
    .tile         (tile),
    .tile_next    (tile_next),
    .tile_advance (tile_advance),
    .stored_valid (count != '0),
    .stored_word  (storage[read_pointer]),
    .fresh_count  ({1'b0, push_valid}),
    .fresh_word0  (push_word),
    .fresh_word1  ('0),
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
