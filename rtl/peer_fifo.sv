// =============================================================================
// peer_fifo.sv - one peer and slice word FIFO
// =============================================================================

module peer_fifo
  import are_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       write_valid,
  input  logic [QUEUE_WORD_BITS-1:0] write_word,
  output logic                       full,

  output logic                       slice_valid,
  output logic [QUEUE_WORD_BITS-1:0] slice_data,
  input  logic                       slice_credit
);

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------
  // The unpacker's pick is too late to drive the macro pins in the same
  // cycle, so each word waits one cycle here.
  logic                       staged_valid_q;
  logic [QUEUE_WORD_BITS-1:0] staged_word_q;
  logic                       staged_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= write_valid;
    end
  end

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_word_q <= write_word;
  end

  // ---------------------------------------------------------------------------
  // Storage pointers
  // ---------------------------------------------------------------------------
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_count_q;
  logic [6:0]  stored_count_next;
  logic        read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    unique case ({staged_valid_q, read})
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
    end else begin
      if (staged_valid_q) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_count_q <= stored_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Full flag
  // ---------------------------------------------------------------------------
  // Full counts the staged word as well. Its two compares are registered here
  // and the unpacker's write of the last cycle is applied after the flops,
  // because the unpacker sits far from this FIFO and its write arrives late.
  logic at_depth;
  logic below_depth;
  logic full_at_depth_q;
  logic full_below_depth_q;
  logic full_write_q;

  assign at_depth    = staged_valid_q ? (stored_count_q == 7'(PEER_FIFO_DEPTH - 1))
                                      : (stored_count_q == 7'(PEER_FIFO_DEPTH));
  assign below_depth = staged_valid_q ? (stored_count_q == 7'(PEER_FIFO_DEPTH - 2))
                                      : (stored_count_q == 7'(PEER_FIFO_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      full_at_depth_q    <= 1'b0;
      full_below_depth_q <= 1'b0;
      full_write_q       <= 1'b0;
    end else begin
      full_at_depth_q    <= !read && at_depth;
      full_below_depth_q <= !read && below_depth;
      full_write_q       <= write_valid;
    end
  end

  assign full = full_at_depth_q || (full_write_q && full_below_depth_q);

  regfile_64x64 u_regfile (
    .clk          (clk),
    .write_enable (staged_valid_q),
    .write_addr   (write_pointer_q),
    .write_data   ({{(64 - QUEUE_WORD_BITS){1'b0}}, staged_word_q}),
    .read_enable  (read),
    .read_addr    (read_pointer_q),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Head queue credits
  // ---------------------------------------------------------------------------
  logic       slice_credit_q;
  logic [3:0] credit_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_credit_q <= 1'b0;
      credit_count_q <= 4'(PEER_HEAD_DEPTH);
    end else begin
      slice_credit_q <= slice_credit;
      credit_count_q <= credit_count_q + 4'(slice_credit_q) - 4'(read);
    end
  end

  // A returned credit can be spent in the cycle it arrives, which keeps the
  // head queue round trip at eight cycles. The credit is spent at the read.
  assign read = (stored_count_q != '0) && ((credit_count_q != '0) || slice_credit_q);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                       read_pending_q;
  logic                       slice_valid_q;
  logic [QUEUE_WORD_BITS-1:0] slice_data_q;
  logic                       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      slice_valid_q  <= 1'b0;
    end else begin
      read_pending_q <= read;
      slice_valid_q  <= read_pending_q;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slice_data_q <= read_data[QUEUE_WORD_BITS-1:0];
  end

  assign slice_valid = slice_valid_q;
  assign slice_data  = slice_data_q;

endmodule
