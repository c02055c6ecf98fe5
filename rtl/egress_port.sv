// =============================================================================
// egress_port.sv - egress flit buffer and output port register
// =============================================================================

module egress_port
  import are_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 switch_valid,
  input  logic                 switch_last,
  input  logic [FLIT_BITS-1:0] switch_data,
  output logic                 switch_credit,

  output logic                 egress_tvalid,
  output logic                 egress_tlast,
  output logic [FLIT_BITS-1:0] egress_tdata,
  input  logic                 egress_tready
);

  // The port register is one of the EGRESS_FLIT_CREDITS entries, and a credit
  // goes back when a flit leaves the port.
  localparam int ROWS       = EGRESS_FLIT_CREDITS - 1;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = FLIT_BITS / GROUPS;

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------
  logic                 in_valid_q;
  logic                 in_last_q;
  logic [FLIT_BITS-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= switch_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= switch_last;
    in_data_q <= switch_data;
  end

  // ---------------------------------------------------------------------------
  // Flit rows
  // ---------------------------------------------------------------------------
  logic [1:0]           row_count_q;
  logic [1:0]           row_read_q;
  logic [1:0]           row_write_q;
  logic                 row_last [ROWS];
  logic [FLIT_BITS-1:0] row_data [ROWS];
  logic                 out_valid_q;
  logic                 out_last_q;
  logic                 out_free;
  logic                 fire;
  logic                 row_push;
  logic                 row_pop;

  assign out_free = !out_valid_q || egress_tready;
  assign fire     = out_valid_q && egress_tready;
  assign row_pop  = out_free && (row_count_q != 2'd0);
  assign row_push = in_valid_q && !(out_free && (row_count_q == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count_q <= '0;
      row_read_q  <= '0;
      row_write_q <= '0;
    end else begin
      row_count_q <= row_count_q + {1'b0, row_push} - {1'b0, row_pop};

      if (row_push) begin
        row_write_q <= (row_write_q == 2'(ROWS - 1)) ? 2'd0 : row_write_q + 1'b1;
      end

      if (row_pop) begin
        row_read_q <= (row_read_q == 2'(ROWS - 1)) ? 2'd0 : row_read_q + 1'b1;
      end
    end
  end

  // A row gate opens for every arriving flit, pushed or not, so that
  // egress_tready stays off the gate enables. The row at the write pointer is
  // free unless every row is full.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                 row_write;
    logic                 row_clk;
    logic                 last_q;
    logic [FLIT_BITS-1:0] data_q;

    assign row_write = in_valid_q && (row_count_q != 2'(ROWS)) && (row_write_q == 2'(r));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      last_q <= in_last_q;
      data_q <= in_data_q;
    end

    assign row_last[r] = last_q;
    assign row_data[r] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Output port register
  // ---------------------------------------------------------------------------
  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      credit_q    <= 1'b0;
    end else begin
      credit_q <= fire;

      if (out_free) begin
        out_valid_q <= (row_count_q != 2'd0) || in_valid_q;
      end
    end
  end

  logic                 head_last;
  logic [FLIT_BITS-1:0] head_data;

  always_comb begin
    case (row_read_q)
      2'd1: begin
        head_last = row_last[1];
        head_data = row_data[1];
      end
      2'd2: begin
        head_last = row_last[2];
        head_data = row_data[2];
      end
      default: begin
        head_last = row_last[0];
        head_data = row_data[0];
      end
    endcase
  end

  // The port row's gates open whenever a flit is there to load, from flops
  // only, and egress_tready selects between holding and loading at the flops.
  // The tree clocks the gates ahead of the flops, so a port input on a gate
  // enable loses that lead from its budget.
  logic                 from_rows;
  logic                 out_load;
  logic [FLIT_BITS-1:0] out_data;

  assign from_rows = (row_count_q != 2'd0);
  assign out_load  = from_rows || in_valid_q;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_last_q <= from_rows ? head_last : in_last_q;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    logic                  out_clk;
    logic [GROUP_BITS-1:0] out_data_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (out_free) begin
        out_data_q <= from_rows ? head_data[g*GROUP_BITS +: GROUP_BITS] : in_data_q[g*GROUP_BITS +: GROUP_BITS];
      end
    end

    assign out_data[g*GROUP_BITS +: GROUP_BITS] = out_data_q;
  end

  assign switch_credit = credit_q;
  assign egress_tvalid = out_valid_q;
  assign egress_tlast  = out_last_q;
  assign egress_tdata  = out_data;

endmodule
