// =============================================================================
// peer_port.sv - peer input port register and credit sender
// =============================================================================

module peer_port
  import are_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ready_rst_n,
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
  logic                 port_tvalid_q;
  logic                 port_accept_q;
  logic                 port_valid;
  logic                 port_last_q;
  logic [FLIT_BITS-1:0] port_data_q;

  // The port registers take the pins alone, with no gate in front: the
  // budget of an input leaves its register a window between setup at SS and
  // hold at FF that a gate's delay, which grows faster than a buffer's from
  // FF to SS, closed in sign-off. peer_tvalid is qualified by the ready and
  // reset of the same cycle one register later, so a beat counts exactly
  // when peer_tvalid and peer_tready were both high outside reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_accept_q <= 1'b0;
    end else begin
      port_accept_q <= peer_tready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_tvalid_q <= peer_tvalid;
    port_last_q   <= peer_tlast;
    port_data_q   <= peer_tdata;
  end

  assign port_valid = port_tvalid_q && port_accept_q;

  // ---------------------------------------------------------------------------
  // Flit credits toward the pair switch
  // ---------------------------------------------------------------------------
  // peerN_tready rises only while a credit is free for a flit accepted in the
  // next cycle as well as for one that may be accepted in this cycle, so every
  // accepted flit leaves at once and the port needs no skid rows. The flit
  // credits, not this rule, bound the port rate.
  logic                   credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [CREDIT_BITS-1:0] credit_count_next;

  assign credit_count_next = credit_count_q + {{(CREDIT_BITS-1){1'b0}}, credit_return_q}
                                            - {{(CREDIT_BITS-1){1'b0}}, port_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= 1'b0;
      credit_count_q  <= CREDIT_BITS'(PEER_FLIT_CREDITS);
    end else begin
      credit_return_q <= switch_credit;
      credit_count_q  <= credit_count_next;
    end
  end

  // The ready clears from the reset synchronizer output, at the first edge
  // after rst_n falls. rst reaches the port register two edges later, and a
  // flit taken at that edge would be lost.
  always_ff @(posedge clk) begin
    if (rst || !ready_rst_n) begin
      peer_tready_q <= 1'b0;
    end else begin
      peer_tready_q <= (credit_count_next > {{(CREDIT_BITS-1){1'b0}}, peer_tready_q});
    end
  end

  assign peer_tready = peer_tready_q;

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
      out_valid_q <= port_valid;
    end
  end

  // One gate for the whole flit row
  logic out_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_last_q <= port_last_q;
    out_data_q <= port_data_q;
  end

  assign switch_valid = out_valid_q;
  assign switch_last  = out_last_q;
  assign switch_data  = out_data_q;

endmodule
