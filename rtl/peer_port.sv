// =============================================================================
// peer_port.sv - peer input port register and credit sender
// =============================================================================

module peer_port
  import are_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 peer_tvalid,
  input  logic                 peer_tlast,
  input  logic [FLIT_BITS-1:0] peer_tdata,
  output logic                 peer_tready,

  output logic                 switch_valid,
  output logic                 switch_last,
  output logic [FLIT_BITS-1:0] switch_data,
  input  logic                 switch_credit
);

  localparam int CREDIT_BITS = $clog2(PEER_FLIT_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                 peer_tready_q;
  logic                 port_valid_q;
  logic                 port_last_q;
  logic [FLIT_BITS-1:0] port_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= peer_tvalid && peer_tready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_last_q <= peer_tlast;
    port_data_q <= peer_tdata;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [1:0]           skid_count_q;
  logic                 skid_read_q;
  logic                 skid_write_q;
  logic                 skid_last [2];
  logic [FLIT_BITS-1:0] skid_data [2];
  logic                 head_from_skid;
  logic                 head_valid;
  logic                 send;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_count_next;

  assign head_from_skid  = (skid_count_q != 2'd0);
  assign head_valid      = head_from_skid || port_valid_q;
  assign skid_push       = port_valid_q && (head_from_skid || !send);
  assign skid_pop        = head_from_skid && send;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q  <= '0;
      skid_read_q   <= 1'b0;
      skid_write_q  <= 1'b0;
      peer_tready_q <= 1'b0;
    end else begin
      skid_count_q  <= skid_count_next;
      peer_tready_q <= ({1'b0, skid_count_next} + {2'b0, peer_tready_q} <= 3'd1);

      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end

      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_skid_row
    logic                 row_write;
    logic                 row_clk;
    logic                 row_last_q;
    logic [FLIT_BITS-1:0] row_data_q;

    assign row_write = skid_push && (skid_write_q == 1'(r));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_last_q <= port_last_q;
      row_data_q <= port_data_q;
    end

    assign skid_last[r] = row_last_q;
    assign skid_data[r] = row_data_q;
  end

  assign peer_tready = peer_tready_q;

  // ---------------------------------------------------------------------------
  // Flit credits toward the pair switch
  // ---------------------------------------------------------------------------
  logic                   credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count_q;

  assign send = head_valid && (credit_count_q != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= 1'b0;
      credit_count_q  <= CREDIT_BITS'(PEER_FLIT_CREDITS);
    end else begin
      credit_return_q <= switch_credit;
      credit_count_q  <= credit_count_q + {{(CREDIT_BITS-1){1'b0}}, credit_return_q}
                                        - {{(CREDIT_BITS-1){1'b0}}, send};
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------
  logic                 out_valid_q;
  logic                 out_last_q;
  logic [FLIT_BITS-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_last_q <= head_from_skid ? skid_last[skid_read_q] : port_last_q;
      out_data_q <= head_from_skid ? skid_data[skid_read_q] : port_data_q;
    end
  end

  assign switch_valid = out_valid_q;
  assign switch_last  = out_last_q;
  assign switch_data  = out_data_q;

endmodule
