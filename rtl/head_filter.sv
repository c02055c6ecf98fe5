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

  logic  fresh_any;
  logic  drop;
  logic  head_free;

  assign fresh_any = fresh_count != 2'd0;
  assign drop      = head_full & head_class.earlier & enable;
  assign head_free = ~head_full | pop | drop;

  // Both outcomes of head_free are prepared from registered inputs, so the
  // merge loop only reaches the last mux of each register and the take count.
  logic [1:0]  take_if_free;
  logic [1:0]  take_if_held;

  assign take_if_free = (prefetch_full | stored_valid) ? {1'b0, stored_valid | fresh_any}
                      : {1'b0, fresh_any} + {1'b0, fresh_count == 2'd2};
  assign take_if_held = {1'b0, ~prefetch_full & (stored_valid | fresh_any)};
  assign take_count   = head_free ? take_if_free : take_if_held;

  // ---------------------------------------------------------------------------
  // Classification against the tile of the next cycle
  // ---------------------------------------------------------------------------

  head_class_t prefetch_now;
  head_class_t prefetch_after;
  head_class_t fresh_now;
  head_class_t fresh_after;
  head_class_t head_reload;
  head_class_t head_after;

  assign prefetch_now   = classify(prefetch_word, tile);
  assign prefetch_after = classify(prefetch_word, tile_next);
  assign fresh_now      = classify(fresh_word0, tile);
  assign fresh_after    = classify(fresh_word0, tile_next);
  assign head_reload    = classify(head_word, tile);
  assign head_after     = classify(head_word, tile_next);

  // Selected as an AND-OR of one-hot terms, so that synthesis keeps the six
  // compares ahead of the late selects instead of muxing their operands.
  logic        free_from_prefetch;
  logic        free_from_fresh;
  logic        free_keep;
  head_class_t class_if_free;
  head_class_t class_if_held;
  head_class_t head_class_next;

  assign free_from_prefetch = prefetch_full;
  assign free_from_fresh    = ~prefetch_full & ~stored_valid & fresh_any;
  assign free_keep          = ~free_from_prefetch & ~free_from_fresh;

  always_comb begin
    class_if_held = ({3{tile_advance}} & head_after)
                  | ({3{~tile_advance & reclassify}} & head_reload)
                  | ({3{~tile_advance & ~reclassify}} & head_class);
    class_if_free = ({3{free_from_prefetch & tile_advance}} & prefetch_after)
                  | ({3{free_from_prefetch & ~tile_advance}} & prefetch_now)
                  | ({3{free_from_fresh & tile_advance}} & fresh_after)
                  | ({3{free_from_fresh & ~tile_advance}} & fresh_now)
                  | ({3{free_keep}} & class_if_held);
    head_class_next = head_free ? class_if_free : class_if_held;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                        full_if_free;
  logic                        prefetch_full_if_free;
  logic                        prefetch_full_if_held;
  logic [QUEUE_WORD_BITS-1:0]  head_if_free;
  logic [QUEUE_WORD_BITS-1:0]  prefetch_if_free;
  logic [QUEUE_WORD_BITS-1:0]  prefetch_if_held;

  assign full_if_free          = prefetch_full | free_from_fresh;
  assign prefetch_full_if_free = stored_valid | (prefetch_full ? fresh_any : fresh_count == 2'd2);
  assign prefetch_full_if_held = prefetch_full | stored_valid | fresh_any;

  always_comb begin
    if (prefetch_full) begin
      head_if_free = prefetch_word;
    end else if (free_from_fresh) begin
      head_if_free = fresh_word0;
    end else begin
      head_if_free = head_word;
    end

    if (stored_valid) begin
      prefetch_if_free = stored_word;
    end else if (prefetch_full && fresh_any) begin
      prefetch_if_free = fresh_word0;
    end else if (!prefetch_full && fresh_count == 2'd2) begin
      prefetch_if_free = fresh_word1;
    end else begin
      prefetch_if_free = prefetch_word;
    end

    if (prefetch_full) begin
      prefetch_if_held = prefetch_word;
    end else if (stored_valid) begin
      prefetch_if_held = stored_word;
    end else if (fresh_any) begin
      prefetch_if_held = fresh_word0;
    end else begin
      prefetch_if_held = prefetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full     <= 1'b0;
      prefetch_full <= 1'b0;
      head_class    <= '0;
    end else begin
      head_full     <= head_free ? full_if_free : 1'b1;
      prefetch_full <= head_free ? prefetch_full_if_free : prefetch_full_if_held;
      head_class    <= head_class_next;
    end
  end

  always_ff @(posedge clk) begin
    head_word     <= head_free ? head_if_free : head_word;
    prefetch_word <= head_free ? prefetch_if_free : prefetch_if_held;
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
