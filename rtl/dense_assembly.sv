// =============================================================================
// dense_assembly.sv - slice dense quarters into 512-bit result beats
// =============================================================================

module dense_assembly
  import are_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic [SLICES-1:0]              dense_valid,
  input  logic [SLICES*QUARTER_BITS-1:0] dense_data,
  input  logic [SLICES-1:0]              dense_last,
  output logic [SLICES-1:0]              dense_credit,

  output logic                           dense_tvalid,
  output logic                           dense_tlast,
  output logic [FLIT_BITS-1:0]           dense_tdata,
  input  logic                           dense_tready
);

  localparam int POINTER_BITS = $clog2(DENSE_CREDITS);

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]              in_valid_q;
  logic [SLICES-1:0]              in_last_q;
  logic [SLICES*QUARTER_BITS-1:0] in_data_q;
  logic [SLICES-1:0]              credit_q;
  logic                           pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
      credit_q   <= '0;
    end else begin
      in_valid_q <= dense_valid;
      credit_q   <= {SLICES{pop}};
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= dense_last;
    in_data_q <= dense_data;
  end

  assign dense_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Per-slice FIFOs
  // ---------------------------------------------------------------------------
  // The slices send only against credits, so a write never finds the FIFO full
  logic [SLICES-1:0]              fifo_ready;
  logic [SLICES-1:0]              head_last;
  logic [SLICES*QUARTER_BITS-1:0] head_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    logic [POINTER_BITS-1:0] write_q;
    logic [POINTER_BITS-1:0] read_q;
    logic [POINTER_BITS:0]   count_q;
    logic                    row_last [DENSE_CREDITS];
    logic [QUARTER_BITS-1:0] row_data [DENSE_CREDITS];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_q <= '0;
        read_q  <= '0;
        count_q <= '0;
      end else begin
        if (in_valid_q[s]) begin
          write_q <= write_q + 1'b1;
        end

        if (pop) begin
          read_q <= read_q + 1'b1;
        end

        count_q <= count_q + {{POINTER_BITS{1'b0}}, in_valid_q[s]} - {{POINTER_BITS{1'b0}}, pop};
      end
    end

    for (genvar r = 0; r < DENSE_CREDITS; r++) begin : g_row
      logic                    row_write;
      logic                    row_clk;
      logic                    last_q;
      logic [QUARTER_BITS-1:0] data_q;

      assign row_write = in_valid_q[s] && (write_q == POINTER_BITS'(r));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        last_q <= in_last_q[s];
        data_q <= in_data_q[s*QUARTER_BITS +: QUARTER_BITS];
      end

      assign row_last[r] = last_q;
      assign row_data[r] = data_q;
    end

    assign fifo_ready[s]                              = (count_q != '0);
    assign head_last[s]                               = row_last[read_q];
    assign head_data[s*QUARTER_BITS +: QUARTER_BITS] = row_data[read_q];
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------
  // dense_tready steers only these two registers. The FIFOs pop against the
  // skid being empty, which is a flop, so the port input reaches no deeper.
  logic                 out_valid_q;
  logic                 out_last_q;
  logic [FLIT_BITS-1:0] out_data_q;
  logic                 skid_valid_q;
  logic                 skid_last_q;
  logic [FLIT_BITS-1:0] skid_data_q;
  logic                 out_free;

  assign pop      = (&fifo_ready) && !skid_valid_q;
  assign out_free = !out_valid_q || dense_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q  <= skid_valid_q || pop;
        skid_valid_q <= 1'b0;
      end else if (pop) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_last_q <= skid_valid_q ? skid_last_q : (&head_last);
      out_data_q <= skid_valid_q ? skid_data_q : head_data;
    end
  end

  // The skid row loads on every pop, so only the output row sees the port
  always_ff @(posedge clk) begin
    if (pop) begin
      skid_last_q <= (&head_last);
      skid_data_q <= head_data;
    end
  end

  assign dense_tvalid = out_valid_q;
  assign dense_tlast  = out_last_q;
  assign dense_tdata  = out_data_q;

endmodule
