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
  localparam int GROUPS       = 2;
  localparam int GROUP_BITS   = QUARTER_BITS / GROUPS;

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
    logic [POINTER_BITS-1:0]  write_q;
    logic [POINTER_BITS:0]    count_q;
    logic [DENSE_CREDITS-1:0] row_last;
    logic [QUARTER_BITS-1:0]  row_data [DENSE_CREDITS];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_q <= '0;
        count_q <= '0;
      end else begin
        if (in_valid_q[s]) begin
          write_q <= write_q + 1'b1;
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

    // Head read as an AND-OR of one-hot row selects, one copy per 64 bits,
    // so that no decoded pointer fans out to the whole quarter
    for (genvar g = 0; g < GROUPS; g++) begin : g_read
      logic [DENSE_CREDITS-1:0] read_select_q;
      logic [GROUP_BITS-1:0]    group_data;

      always_ff @(posedge clk) begin
        if (rst) begin
          read_select_q <= DENSE_CREDITS'(1);
        end else if (pop) begin
          read_select_q <= {read_select_q[DENSE_CREDITS-2:0], read_select_q[DENSE_CREDITS-1]};
        end
      end

      always_comb begin
        group_data = '0;
        for (int r = 0; r < DENSE_CREDITS; r++) begin
          group_data = group_data | ({GROUP_BITS{read_select_q[r]}} & row_data[r][g*GROUP_BITS +: GROUP_BITS]);
        end
      end

      assign head_data[s*QUARTER_BITS + g*GROUP_BITS +: GROUP_BITS] = group_data;
    end

    assign fifo_ready[s] = (count_q != '0);
    assign head_last[s]  = |(g_read[0].read_select_q & row_last);
  end

  // ---------------------------------------------------------------------------
  // Output entries
  // ---------------------------------------------------------------------------
  // Two entries take turns at the port. An entry loads only when it was empty
  // at the start of the cycle, so dense_tready moves nothing but the valid
  // flags and the read pointer, and the port is driven through a select of
  // the two entries. The clock gates and the load of the 512 data flops
  // follow from flops alone.
  logic [1:0]        entry_valid_q;
  logic [1:0]        entry_last_q;
  logic              write_q;
  logic              read_q;
  logic [SLICES-1:0] read_copy_q;
  logic              fire;

  assign pop  = (&fifo_ready) && !entry_valid_q[write_q];
  assign fire = entry_valid_q[read_q] && dense_tready;

  // A word loads only into an empty entry and the port reads a full one, so
  // pop and fire never meet on one entry. The last flags are reset, so that
  // dense_tlast is known while dense_tvalid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      entry_last_q  <= '0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      read_copy_q   <= '0;
    end else begin
      if (pop) begin
        entry_valid_q[write_q] <= 1'b1;
        entry_last_q[write_q]  <= &head_last;
        write_q                <= !write_q;
      end
      if (fire) begin
        entry_valid_q[read_q] <= 1'b0;
        read_q                <= !read_q;
        read_copy_q           <= ~read_copy_q;
      end
    end
  end

  // Gated entries, one quarter each, with a copy of the read pointer for
  // each quarter's select
  logic [FLIT_BITS-1:0] out_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_out
    logic [QUARTER_BITS-1:0] entry_data [2];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                    entry_clk;
      logic [QUARTER_BITS-1:0] data_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pop && (write_q == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= head_data[s*QUARTER_BITS +: QUARTER_BITS];
      end

      assign entry_data[e] = data_q;
    end

    assign out_data[s*QUARTER_BITS +: QUARTER_BITS] = read_copy_q[s] ? entry_data[1] : entry_data[0];
  end

  assign dense_tvalid = entry_valid_q[read_q];
  assign dense_tlast  = entry_last_q[read_q];
  assign dense_tdata  = out_data;

endmodule
