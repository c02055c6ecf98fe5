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
  localparam int SLICE_LSB = BF16_BITS + 3;

  // ---------------------------------------------------------------------------
  // Flit entries
  // ---------------------------------------------------------------------------
  // The entries are the port register for peer_data. Bits above the end flags
  // are zero by format and are not kept.
  logic [2:0]                                  write_pointer_q;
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

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // The read pointer is held in eleven equal copies: one selects the header
  // and the steering bits, and one per pair slot selects that slot's 48 bits.
  // Each copy then drives a small load and the select needs no buffer tree
  // on the unpacker's path. Keep all copies.
  logic [2:0]                  read_pointer_q;
  logic [2:0]                  read_pointer_next;
  logic [2:0]                  write_pointer_next;
  logic [1:0]                  steer_pointer_q;
  logic [FLIT_PAIRS-1:0][1:0]  pair_pointer_q;

  assign write_pointer_next = write_pointer_q + 3'(peer_valid);
  assign read_pointer_next  = read_pointer_q + 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      steer_pointer_q <= '0;
      pair_pointer_q  <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q  <= read_pointer_next;
      if (pop) begin
        steer_pointer_q <= steer_pointer_q + 2'd1;
        for (int k = 0; k < FLIT_PAIRS; k++) begin
          pair_pointer_q[k] <= pair_pointer_q[k] + 2'd1;
        end
      end
    end
  end

  assign head_valid = write_pointer_q != read_pointer_q;

  always_comb begin
    head_flit = entry[steer_pointer_q];
    for (int k = 0; k < FLIT_PAIRS; k++) begin
      head_flit[k * PAIR_BITS +: PAIR_BITS] = entry[pair_pointer_q[k]][k * PAIR_BITS +: PAIR_BITS];
      head_flit[k * PAIR_BITS + SLICE_LSB +: 2] = entry[steer_pointer_q][k * PAIR_BITS + SLICE_LSB +: 2];
    end
  end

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
