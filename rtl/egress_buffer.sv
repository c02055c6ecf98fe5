// =============================================================================
// egress_buffer.sv - one slice's local word buffer
// =============================================================================

module egress_buffer
  import are_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       local_valid,
  input  logic [LOCAL_WORD_BITS-1:0] local_data,
  output logic                       egress_credit,

  output logic                       head_valid,
  output logic [LOCAL_WORD_BITS-1:0] head_word,
  output logic                       more_words,
  input  logic                       pop
);

  localparam int END_BIT        = QUEUE_WORD_BITS - 1;
  localparam int SLICE_LSB      = BF16_BITS + 3;
  localparam int STAGE_DEPTH    = 3;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                       local_valid_q;
  logic [LOCAL_WORD_BITS-1:0] local_word_q;
  logic                       local_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid_q <= 1'b0;
    end else begin
      local_valid_q <= local_valid;
    end
  end

  clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_valid),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_word_q <= local_data;
  end

  // The slice leaves e[4:3] at zero in its pairs
  logic [LOCAL_WORD_BITS-1:0] stamped_word;

  always_comb begin
    stamped_word = local_word_q;
    if (!local_word_q[END_BIT]) begin
      stamped_word[SLICE_LSB +: 2] = SLICE;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage view at the macro
  // ---------------------------------------------------------------------------
  // The head stage sits by the packer and the macro by the slice pins, far
  // apart. The macro side keeps its own count of the stage that leaves out
  // the packer's pop of the last cycle, and takes that pop from a flop at the
  // packer, so no pop and no stage count crosses in the cycle it is made.
  logic       arrive;
  logic       popped_q;
  logic [1:0] stage_view_q;
  logic [1:0] stage_view;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_q     <= 1'b0;
      stage_view_q <= '0;
    end else begin
      popped_q     <= pop;
      stage_view_q <= stage_view + 2'(arrive);
    end
  end

  assign stage_view = stage_view_q - 2'(popped_q);

  // ---------------------------------------------------------------------------
  // Storage pointers
  // ---------------------------------------------------------------------------
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_count_q;
  logic        stored_none_q;
  logic [6:0]  stored_count_next;
  logic        read_pending_q;
  logic        bypass;
  logic        store;
  logic        read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // A word skips the macro only when nothing older is stored or being read.
  // That is registered, because the bypass crosses to the stage.
  logic macro_empty_q;

  assign bypass = local_valid_q && macro_empty_q && (stage_view != 2'(STAGE_DEPTH));
  assign store  = local_valid_q && !bypass;
  assign read   = !stored_none_q
                  && ((3'(stage_view) + 3'(read_pending_q)) < 3'(STAGE_DEPTH));

  always_comb begin
    unique case ({store, read})
      2'b10:   stored_count_next = stored_count_q + 7'd1;
      2'b01:   stored_count_next = stored_count_q - 7'd1;
      default: stored_count_next = stored_count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_count_q  <= '0;
      stored_none_q   <= 1'b1;
      read_pending_q  <= 1'b0;
    end else begin
      if (store) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_count_q <= stored_count_next;
      stored_none_q  <= !store && (read ? (stored_count_q == 7'd1) : stored_none_q);
      read_pending_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_empty_q <= 1'b1;
    end else begin
      macro_empty_q <= !read && !store && stored_none_q;
    end
  end

  regfile_64x64 u_regfile (
    .clk          (clk),
    .write_enable (store),
    .write_addr   (write_pointer_q),
    .write_data   ({{(64 - LOCAL_WORD_BITS){1'b0}}, stamped_word}),
    .read_enable  (read),
    .read_addr    (read_pointer_q),
    .read_data    (read_data)
  );

  // Words still in the macro or on their way out, registered for the packer.
  // This is the complement of macro_empty_q, kept apart so that each flop can
  // sit by its own loads.
  logic macro_words_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_words_q <= 1'b0;
    end else begin
      macro_words_q <= read || store || !stored_none_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Head stage
  // ---------------------------------------------------------------------------
  // The stage keeps its own copy of the pending read, so the word select is
  // made by the stage and the macro and port words cross without logic.
  logic                       stage_read_q;
  logic [1:0]                 stage_count_q;
  logic [LOCAL_WORD_BITS-1:0] arrive_word;
  logic [1:0]                 arrive_slot;
  logic [STAGE_DEPTH-1:0][LOCAL_WORD_BITS-1:0] stage;
  logic [STAGE_DEPTH-1:0]     stage_enable;
  logic [STAGE_DEPTH-1:0]     stage_clk;
  logic [LOCAL_WORD_BITS-1:0] stage_next [STAGE_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read_q <= 1'b0;
    end else begin
      stage_read_q <= read;
    end
  end

  assign arrive      = stage_read_q || bypass;
  assign arrive_word = stage_read_q ? read_data[LOCAL_WORD_BITS-1:0] : stamped_word;
  assign arrive_slot = stage_count_q - 2'(pop);

  always_comb begin
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      stage_enable[i] = arrive && (arrive_slot == 2'(i));
      stage_next[i]   = arrive_word;
      if (i < STAGE_DEPTH - 1) begin
        stage_enable[i] = stage_enable[i] || pop;
        if (!(arrive && (arrive_slot == 2'(i)))) begin
          stage_next[i] = stage[i + 1];
        end
      end
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : gen_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );

    logic [LOCAL_WORD_BITS-1:0] stage_q;

    always_ff @(posedge stage_clk[i]) begin
      stage_q <= stage_next[i];
    end

    assign stage[i] = stage_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q <= '0;
    end else begin
      stage_count_q <= stage_count_q - 2'(pop) + 2'(arrive);
    end
  end

  assign head_valid = stage_count_q != '0;
  assign head_word  = stage[0];
  assign more_words = (stage_count_q > 2'd1) || macro_words_q;

  // ---------------------------------------------------------------------------
  // Credit return, one for each word read
  // ---------------------------------------------------------------------------
  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign egress_credit = credit_q;

endmodule
