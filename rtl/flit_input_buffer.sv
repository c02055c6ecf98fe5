// =============================================================================
// flit_input_buffer.sv - peer port flit entries and credits
// =============================================================================

module flit_input_buffer
  import are_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     peer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0]     peer_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     peer_credit,

  output logic                     head_valid,
  output logic [FLIT_END_LSB+3:0]  head_flit,
  input  logic                     pop,

  output logic [TILE_BITS-1:0]     status_tile,
  output logic                     status_seen
);

  localparam int KEPT_BITS = FLIT_END_LSB + SLICES;

  // ---------------------------------------------------------------------------
  // Flit entries
  // ---------------------------------------------------------------------------
  // The entries are the port register for peer_data. Bits above the end flags
  // are zero by format and are not kept.
  logic [2:0]                                  write_pointer_q;
  logic [2:0]                                  read_pointer_q;
  logic [PEER_FLIT_CREDITS-1:0][KEPT_BITS-1:0] entry;
  logic [PEER_FLIT_CREDITS-1:0]                entry_clk;

  for (genvar i = 0; i < PEER_FLIT_CREDITS; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (peer_valid && (write_pointer_q[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [KEPT_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= peer_data[KEPT_BITS-1:0];
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (peer_valid) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  assign head_valid = write_pointer_q != read_pointer_q;
  assign head_flit  = entry[read_pointer_q[1:0]];

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign peer_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Last tile seen
  // ---------------------------------------------------------------------------
  logic [TILE_BITS-1:0] status_tile_q;
  logic                 status_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_tile_q <= '0;
      status_seen_q <= 1'b0;
    end else if (peer_valid) begin
      status_tile_q <= peer_data[FLIT_TILE_LSB +: TILE_BITS];
      status_seen_q <= 1'b1;
    end
  end

  assign status_tile = status_tile_q;
  assign status_seen = status_seen_q;

endmodule
