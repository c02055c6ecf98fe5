// =============================================================================
// merge_adder.sv - rank-ordered FP32 adder tree for merged offsets
// =============================================================================

module merge_adder
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [7:0]                           config_rank,

  input  logic                                 in_valid,
  input  logic [OFFSET_BITS-1:0]               in_offset,
  input  logic                                 in_tile,
  input  logic [STREAMS-1:0]                   in_present,
  input  logic [STREAMS-1:0][BF16_BITS-1:0]    in_value,

  output logic                                 sum_valid,
  output logic [OFFSET_BITS-1:0]               sum_offset,
  output logic                                 sum_tile,
  output logic [FP32_BITS-1:0]                 sum_value,

  output logic                                 busy,
  output logic                                 oldest_valid,
  output logic                                 oldest_tile,
  output logic [8:0]                           oldest_group
);

  localparam int ADD_STAGES = 3;

  typedef struct packed {
    logic                    tile;
    logic [OFFSET_BITS-1:0]  offset;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Rank order and widening
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0]                  ranked_present;
  logic [STREAMS-1:0][BF16_BITS-1:0]   ranked_value;
  logic [STREAMS-1:0][FP32_BITS-1:0]   widened;

  // Decoded ranks are registered, so the rank field is off the operand path.
  logic [STREAMS-1:0][STREAMS-1:0] rank_select;

  always_ff @(posedge clk) begin
    for (int r = 0; r < STREAMS; r++) begin
      for (int i = 0; i < STREAMS; i++) begin
        rank_select[r][i] <= config_rank[2*i +: 2] == 2'(r);
      end
    end
  end

  always_comb begin
    ranked_present = '0;
    ranked_value   = '0;
    for (int r = 0; r < STREAMS; r++) begin
      for (int i = 0; i < STREAMS; i++) begin
        ranked_present[r] = ranked_present[r] | (rank_select[r][i] & in_present[i]);
        ranked_value[r]   = ranked_value[r] | ({BF16_BITS{rank_select[r][i]}} & in_value[i]);
      end
    end
  end

  for (genvar r = 0; r < STREAMS; r++) begin : g_widen
    bf16_to_fp32 u_widen (
      .value (ranked_value[r]),
      .fp32  (widened[r])
    );
  end

  logic                                operand_clk;
  logic                                operand_valid;
  tag_t                                operand_tag;
  logic [STREAMS-1:0]                  operand_present;
  logic [STREAMS-1:0][FP32_BITS-1:0]   operand;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_tag     <= '{tile: in_tile, offset: in_offset};
    operand_present <= ranked_present;
    operand         <= widened;
  end

  // ---------------------------------------------------------------------------
  // First level: s01 and s23
  // ---------------------------------------------------------------------------

  // A value with no partner bypasses the adder in a delay line. Adding -0
  // instead would turn a NaN payload into the canonical NaN.
  logic                    first_enable;
  logic                    first_clk;
  logic [ADD_STAGES-1:0]   first_valid;
  tag_t                    first_tag [ADD_STAGES];
  logic [1:0]              first_both [ADD_STAGES];
  logic [1:0]              first_any [ADD_STAGES];
  logic [FP32_BITS-1:0]    first_single [ADD_STAGES][2];
  logic [FP32_BITS-1:0]    first_sum [2];

  assign first_enable = operand_valid | (|first_valid);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  fp32_add u_add_01 (
    .clk    (clk),
    .enable (first_enable),
    .a      (operand[0]),
    .b      (operand[1]),
    .sum    (first_sum[0])
  );

  fp32_add u_add_23 (
    .clk    (clk),
    .enable (first_enable),
    .a      (operand[2]),
    .b      (operand[3]),
    .sum    (first_sum[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= '0;
    end else begin
      first_valid <= {first_valid[ADD_STAGES-2:0], operand_valid};
    end
  end

  always_ff @(posedge first_clk) begin
    first_tag[0]       <= operand_tag;
    first_both[0]      <= {operand_present[3] & operand_present[2],
                           operand_present[1] & operand_present[0]};
    first_any[0]       <= {operand_present[3] | operand_present[2],
                           operand_present[1] | operand_present[0]};
    first_single[0][0] <= operand_present[0] ? operand[0] : operand[1];
    first_single[0][1] <= operand_present[2] ? operand[2] : operand[3];
    for (int s = 1; s < ADD_STAGES; s++) begin
      first_tag[s]    <= first_tag[s-1];
      first_both[s]   <= first_both[s-1];
      first_any[s]    <= first_any[s-1];
      first_single[s] <= first_single[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Second level: s01 + s23
  // ---------------------------------------------------------------------------

  logic                    partial_valid;
  tag_t                    partial_tag;
  logic [FP32_BITS-1:0]    partial [2];

  assign partial_valid = first_valid[ADD_STAGES-1];
  assign partial_tag   = first_tag[ADD_STAGES-1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      partial[h] = first_both[ADD_STAGES-1][h] ? first_sum[h] : first_single[ADD_STAGES-1][h];
    end
  end

  logic                    second_enable;
  logic                    second_clk;
  logic [ADD_STAGES-1:0]   second_valid;
  tag_t                    second_tag [ADD_STAGES];
  logic                    second_both [ADD_STAGES];
  logic [FP32_BITS-1:0]    second_single [ADD_STAGES];
  logic [FP32_BITS-1:0]    second_sum;

  assign second_enable = partial_valid | (|second_valid);

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  fp32_add u_add_total (
    .clk    (clk),
    .enable (second_enable),
    .a      (partial[0]),
    .b      (partial[1]),
    .sum    (second_sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= '0;
    end else begin
      second_valid <= {second_valid[ADD_STAGES-2:0], partial_valid};
    end
  end

  always_ff @(posedge second_clk) begin
    second_tag[0]    <= partial_tag;
    second_both[0]   <= &first_any[ADD_STAGES-1];
    second_single[0] <= first_any[ADD_STAGES-1][0] ? partial[0] : partial[1];
    for (int s = 1; s < ADD_STAGES; s++) begin
      second_tag[s]    <= second_tag[s-1];
      second_both[s]   <= second_both[s-1];
      second_single[s] <= second_single[s-1];
    end
  end

  assign sum_valid  = second_valid[ADD_STAGES-1];
  assign sum_offset = second_tag[ADD_STAGES-1].offset;
  assign sum_tile   = second_tag[ADD_STAGES-1].tile;
  assign sum_value  = second_both[ADD_STAGES-1] ? second_sum : second_single[ADD_STAGES-1];

  // ---------------------------------------------------------------------------
  // Oldest sum in the tree
  // ---------------------------------------------------------------------------

  assign busy = operand_valid | (|first_valid) | (|second_valid);

  always_comb begin
    oldest_valid  = 1'b1;
    oldest_tile   = operand_tag.tile;
    oldest_group  = operand_tag.offset[OFFSET_BITS-1:3];
    if (|second_valid) begin
      for (int s = 0; s < ADD_STAGES; s++) begin
        if (second_valid[s]) begin
          oldest_tile   = second_tag[s].tile;
          oldest_group  = second_tag[s].offset[OFFSET_BITS-1:3];
        end
      end
    end else if (|first_valid) begin
      for (int s = 0; s < ADD_STAGES; s++) begin
        if (first_valid[s]) begin
          oldest_tile   = first_tag[s].tile;
          oldest_group  = first_tag[s].offset[OFFSET_BITS-1:3];
        end
      end
    end else begin
      oldest_valid = operand_valid;
    end
  end

endmodule
