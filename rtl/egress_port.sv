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

  // The two output entries and the rows hold EGRESS_FLIT_CREDITS flits, and
  // a credit goes back when a flit leaves the port.
  localparam int ROWS       = EGRESS_FLIT_CREDITS - 2;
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
  // An arriving flit goes straight to the output entry that is due, when that
  // entry is empty and no row waits, and to a row otherwise
  logic [1:0]           row_count_q;
  logic                 row_read_q;
  logic                 row_write_q;
  logic                 row_last [ROWS];
  logic [FLIT_BITS-1:0] row_data [ROWS];
  logic [1:0]           entry_valid_q;
  logic                 entry_write_q;
  logic                 from_rows;
  logic                 entry_load;
  logic                 row_push;
  logic                 row_pop;

  assign from_rows  = (row_count_q != 2'd0);
  assign entry_load = (from_rows || in_valid_q) && !entry_valid_q[entry_write_q];
  assign row_pop    = entry_load && from_rows;
  assign row_push   = in_valid_q && !(entry_load && !from_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count_q <= '0;
      row_read_q  <= '0;
      row_write_q <= '0;
    end else begin
      row_count_q <= row_count_q + {1'b0, row_push} - {1'b0, row_pop};

      if (row_push) begin
        row_write_q <= !row_write_q;
      end

      if (row_pop) begin
        row_read_q <= !row_read_q;
      end
    end
  end

  // A row gate opens for every arriving flit, pushed or not. The row at the
  // write pointer is free unless every row is full.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                 row_write;
    logic                 row_clk;
    logic                 last_q;
    logic [FLIT_BITS-1:0] data_q;

    assign row_write = in_valid_q && (row_count_q != 2'(ROWS)) && (row_write_q == 1'(r));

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
  // Output entries
  // ---------------------------------------------------------------------------
  // Two entries take turns at the port. An entry loads only when it was empty
  // at the start of the cycle, so egress_tready moves nothing but the valid
  // flags, the read pointer and the credit, and the port is driven through a
  // select of the two entries.
  logic               entry_read_q;
  logic [GROUPS-1:0]  read_copy_q;
  logic [1:0]         entry_last_q;
  logic               fire;
  logic               credit_q;
  logic               load_last;

  assign fire      = entry_valid_q[entry_read_q] && egress_tready;
  assign load_last = from_rows ? row_last[row_read_q] : in_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      entry_last_q  <= '0;
      entry_write_q <= 1'b0;
      entry_read_q  <= 1'b0;
      read_copy_q   <= '0;
      credit_q      <= 1'b0;
    end else begin
      credit_q <= fire;

      if (entry_load) begin
        entry_valid_q[entry_write_q] <= 1'b1;
        entry_last_q[entry_write_q]  <= load_last;
        entry_write_q                <= !entry_write_q;
      end
      if (fire) begin
        entry_valid_q[entry_read_q] <= 1'b0;
        entry_read_q                <= !entry_read_q;
        read_copy_q                 <= ~read_copy_q;
      end
    end
  end

  logic [FLIT_BITS-1:0] out_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    logic [GROUP_BITS-1:0] entry_data [2];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                  entry_clk;
      logic [GROUP_BITS-1:0] data_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_load && (entry_write_q == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= from_rows ? row_data[row_read_q][g*GROUP_BITS +: GROUP_BITS]
                            : in_data_q[g*GROUP_BITS +: GROUP_BITS];
      end

      assign entry_data[e] = data_q;
    end

    assign out_data[g*GROUP_BITS +: GROUP_BITS] = read_copy_q[g] ? entry_data[1] : entry_data[0];
  end

  assign switch_credit = credit_q;
  assign egress_tvalid = entry_valid_q[entry_read_q];
  assign egress_tlast  = entry_last_q[entry_read_q];
  assign egress_tdata  = out_data;

endmodule
