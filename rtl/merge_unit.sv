// =============================================================================
// merge_unit.sv - four-stream merge decision
// =============================================================================

module merge_unit
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 hold,

  input  logic [STREAMS-1:0]                   head_valid,
  input  logic [STREAMS-1:0]                   head_end,
  input  logic [STREAMS-1:0]                   head_end_pop,
  input  logic [STREAMS-1:0][OFFSET_BITS-1:0]  head_offset,
  input  logic [STREAMS-1:0][BF16_BITS-1:0]    head_value,

  output logic [STREAMS-1:0]                   pop,
  output logic                                 tile_advance,

  output logic                                 out_valid,
  output logic [OFFSET_BITS-1:0]               out_offset,
  output logic [STREAMS-1:0]                   out_present,
  output logic [STREAMS-1:0][BF16_BITS-1:0]    out_value,
  output logic                                 tile_done,

  output logic [OFFSET_BITS:0]                 floor_offset
);

  localparam logic [OFFSET_BITS:0] FLOOR_END = 13'(1 << OFFSET_BITS);

  // ---------------------------------------------------------------------------
  // Pairwise offset order
  // ---------------------------------------------------------------------------

  // offset_le[i][j]: stream i does not lose to stream j. Each pair shares one
  // less-than and one equality compare.
  logic [STREAMS-1:0][STREAMS-1:0] offset_less;
  logic [STREAMS-1:0][STREAMS-1:0] offset_equal;
  logic [STREAMS-1:0][STREAMS-1:0] offset_le;

  always_comb begin
    offset_less  = '0;
    offset_equal = '0;
    offset_le    = '1;
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = i + 1; j < STREAMS; j++) begin
        offset_less[i][j]  = head_offset[i] < head_offset[j];
        offset_equal[i][j] = head_offset[i] == head_offset[j];
        offset_le[i][j]    = offset_less[i][j] | offset_equal[i][j] | head_end[j];
        offset_le[j][i]    = ~offset_less[i][j] | head_end[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic                go;
  logic                all_end;
  logic [STREAMS-1:0]  merge_pop;

  assign go           = (&head_valid) & ~hold;
  assign all_end      = &head_end;
  assign tile_advance = go & all_end;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      merge_pop[i] = go & ~all_end & ~head_end[i] & (&offset_le[i]);
    end
  end

  assign pop = merge_pop | ({STREAMS{tile_advance}} & head_end_pop);

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [OFFSET_BITS-1:0] selected_offset;

  always_comb begin
    selected_offset = '0;
    for (int i = 0; i < STREAMS; i++) begin
      selected_offset = selected_offset | ({OFFSET_BITS{merge_pop[i]}} & head_offset[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      out_valid <= |merge_pop;
      tile_done <= tile_advance;
    end
  end

  always_ff @(posedge clk) begin
    out_offset  <= selected_offset;
    out_present <= merge_pop;
    for (int i = 0; i < STREAMS; i++) begin
      out_value[i] <= {BF16_BITS{merge_pop[i]}} & head_value[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge floor
  // ---------------------------------------------------------------------------

  // Lowest offset the current tile can still emit. A stream without a shown
  // head contributes the offset after its last pop, because its queue is
  // sorted. The readout and the combining stage use the registered value.
  logic [STREAMS-1:0][OFFSET_BITS:0] popped_bound;
  logic [STREAMS-1:0][OFFSET_BITS:0] stream_floor;
  logic [STREAMS-1:0]                floor_wins;
  logic [OFFSET_BITS:0]              floor_min;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_bound <= '0;
    end else begin
      for (int i = 0; i < STREAMS; i++) begin
        if (tile_advance) begin
          popped_bound[i] <= '0;
        end else if (merge_pop[i]) begin
          popped_bound[i] <= {1'b0, head_offset[i]} + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      if (!head_valid[i]) begin
        stream_floor[i] = popped_bound[i];
      end else if (head_end[i]) begin
        stream_floor[i] = FLOOR_END;
      end else begin
        stream_floor[i] = {1'b0, head_offset[i]};
      end
    end
  end

  // Lowest index wins a tie, so exactly one bit of floor_wins is set. Every
  // pairing of a popped bound, an end and a head offset is compared straight
  // from the registers, and the head classes only pick the result.
  logic [STREAMS-1:0][STREAMS-1:0] floor_less;

  always_comb begin
    floor_less = '0;
    floor_wins = '1;
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = i + 1; j < STREAMS; j++) begin
        logic bound_bound;
        logic bound_head;
        logic head_bound;
        logic head_head;
        logic bound_open;
        bound_bound = popped_bound[j] < popped_bound[i];
        bound_head  = popped_bound[j] < {1'b0, head_offset[i]};
        head_bound  = {1'b0, head_offset[j]} < popped_bound[i];
        head_head   = ~offset_less[i][j] & ~offset_equal[i][j];
        bound_open  = ~popped_bound[j][OFFSET_BITS];
        if (!head_valid[j]) begin
          floor_less[j][i] = !head_valid[i] ? bound_bound
                           : head_end[i]    ? bound_open
                           :                  bound_head;
        end else if (head_end[j]) begin
          floor_less[j][i] = 1'b0;
        end else begin
          floor_less[j][i] = !head_valid[i] ? head_bound
                           : head_end[i]    ? 1'b1
                           :                  head_head;
        end
        floor_wins[i] = floor_wins[i] & ~floor_less[j][i];
        floor_wins[j] = floor_wins[j] & floor_less[j][i];
      end
    end
  end

  always_comb begin
    floor_min = '0;
    for (int i = 0; i < STREAMS; i++) begin
      floor_min = floor_min | ({(OFFSET_BITS + 1){floor_wins[i]}} & stream_floor[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_offset <= '0;
    end else if (tile_advance) begin
      floor_offset <= FLOOR_END;
    end else begin
      floor_offset <= floor_min;
    end
  end

endmodule
