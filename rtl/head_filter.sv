// =============================================================================
// head_filter.sv - queue output stage with tile classification
// =============================================================================

module head_filter
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        enable,
  input  logic                        reclassify,
  input  logic [TILE_BITS-1:0]        tile,
  input  logic [TILE_BITS-1:0]        tile_next,
  input  logic                        tile_advance,

  input  logic                        stored_valid,
  input  logic [QUEUE_WORD_BITS-1:0]  stored_word,
  input  logic [1:0]                  fresh_count,
  input  logic [QUEUE_WORD_BITS-1:0]  fresh_word0,
  input  logic [QUEUE_WORD_BITS-1:0]  fresh_word1,
  output logic [1:0]                  take_count,

  input  logic                        pop,
  output logic                        head_valid,
  output logic                        head_end,
  output logic                        head_end_pop,
  output logic [OFFSET_BITS-1:0]      head_offset,
  output logic [BF16_BITS-1:0]        head_value,
  output logic                        stale_drop
);

  localparam int END_BIT     = PAIR_BITS;
  localparam int TILE_LSB    = PAIR_BITS - TILE_BITS;
  localparam int ELEMENT_LSB = BF16_BITS;

  typedef struct packed {
    logic earlier;
    logic ends;
    logic end_pop;
  } head_class_t;

  function automatic head_class_t classify(
    input logic [QUEUE_WORD_BITS-1:0] word,
    input logic [TILE_BITS-1:0]       reference
  );
    logic [TILE_BITS-1:0] word_tile;
    logic [TILE_BITS-1:0] difference;
    logic                 same;
    head_class_t          result;
    word_tile      = word[TILE_LSB +: TILE_BITS];
    difference     = word_tile - reference;
    same           = word_tile == reference;
    result.earlier = difference[TILE_BITS-1];
    result.ends    = ~same | word[END_BIT];
    result.end_pop = same & word[END_BIT];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Head and prefetch registers
  // ---------------------------------------------------------------------------

  // The head register (shown to the merge) and one prefetch register behind
  // it. Both hold their value through a mux rather than a clock gate, because
  // their load depends on pop, the latest signal of the merge loop.
  logic                        head_full;
  logic [QUEUE_WORD_BITS-1:0]  head_word;
  head_class_t                 head_class;
  logic                        prefetch_full;
  logic [QUEUE_WORD_BITS-1:0]  prefetch_word;

  logic  drop;
  logic  head_free;
  logic  prefetch_to_head;
  logic  fresh_to_head;
  logic  prefetch_keep;
  logic  prefetch_from_stored;
  logic  prefetch_from_fresh0;
  logic  prefetch_from_fresh1;

  assign drop             = head_full & head_class.earlier & enable;
  assign head_free        = ~head_full | pop | drop;
  assign prefetch_to_head = head_free & prefetch_full;
  assign fresh_to_head    = head_free & ~prefetch_full & ~stored_valid & (fresh_count != 2'd0);

  assign prefetch_keep        = prefetch_full & ~head_free;
  assign prefetch_from_stored = ~prefetch_keep & stored_valid;
  assign prefetch_from_fresh0 = ~prefetch_keep & ~stored_valid & ~fresh_to_head & (fresh_count != 2'd0);
  assign prefetch_from_fresh1 = ~prefetch_keep & ~stored_valid & fresh_to_head & (fresh_count == 2'd2);

  assign take_count = {1'b0, fresh_to_head}
                    + {1'b0, prefetch_from_stored | prefetch_from_fresh0 | prefetch_from_fresh1};

  // ---------------------------------------------------------------------------
  // Classification against the tile of the next cycle
  // ---------------------------------------------------------------------------

  head_class_t prefetch_now;
  head_class_t prefetch_after;
  head_class_t fresh_now;
  head_class_t fresh_after;
  head_class_t head_reload;
  head_class_t head_after;
  head_class_t head_class_next;

  assign prefetch_now   = classify(prefetch_word, tile);
  assign prefetch_after = classify(prefetch_word, tile_next);
  assign fresh_now      = classify(fresh_word0, tile);
  assign fresh_after    = classify(fresh_word0, tile_next);
  assign head_reload    = classify(head_word, tile);
  assign head_after     = classify(head_word, tile_next);

  always_comb begin
    if (prefetch_to_head) begin
      head_class_next = tile_advance ? prefetch_after : prefetch_now;
    end else if (fresh_to_head) begin
      head_class_next = tile_advance ? fresh_after : fresh_now;
    end else if (tile_advance) begin
      head_class_next = head_after;
    end else if (reclassify) begin
      head_class_next = head_reload;
    end else begin
      head_class_next = head_class;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full     <= 1'b0;
      prefetch_full <= 1'b0;
      head_class    <= '0;
    end else begin
      head_full     <= prefetch_to_head | fresh_to_head | ~head_free;
      prefetch_full <= prefetch_keep | prefetch_from_stored | prefetch_from_fresh0
                     | prefetch_from_fresh1;
      head_class    <= head_class_next;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_to_head) begin
      head_word <= prefetch_word;
    end else if (fresh_to_head) begin
      head_word <= fresh_word0;
    end

    if (prefetch_from_stored) begin
      prefetch_word <= stored_word;
    end else if (prefetch_from_fresh0) begin
      prefetch_word <= fresh_word0;
    end else if (prefetch_from_fresh1) begin
      prefetch_word <= fresh_word1;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge side
  // ---------------------------------------------------------------------------

  assign head_valid   = head_full & ~head_class.earlier;
  assign head_end     = head_class.ends;
  assign head_end_pop = head_class.end_pop;
  assign head_offset  = {head_word[ELEMENT_LSB+5 +: 9], head_word[ELEMENT_LSB +: 3]};
  assign head_value   = head_word[BF16_BITS-1:0];
  assign stale_drop   = drop;

endmodule
