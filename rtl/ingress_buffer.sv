// =============================================================================
// ingress_buffer.sv - quarter-beat FIFO under ingress credits
// =============================================================================

module ingress_buffer
  import are_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [QUARTER_BITS-1:0]   in_data,
  input  logic                      in_last,
  input  logic [THRESHOLD_BITS-1:0] in_threshold,

  output logic                      head_valid,
  output logic [QUARTER_BITS-1:0]   head_data,
  output logic                      head_last,
  output logic [THRESHOLD_BITS-1:0] head_threshold,
  input  logic                      pop,

  output logic                      ingress_credit
);

  localparam int DEPTH      = INGRESS_CREDITS;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int ENTRY_BITS = QUARTER_BITS + 1 + THRESHOLD_BITS;

  logic [PTR_BITS-1:0]   write_pointer_q;
  logic [PTR_BITS-1:0]   read_pointer_q;
  logic [PTR_BITS:0]     count_q;
  logic                  empty;
  logic                  push;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] stored_entry;
  logic [ENTRY_BITS-1:0] head_entry;

  assign empty    = count_q == '0;
  assign in_entry = {in_last, in_threshold, in_data};

  // Every arriving beat is stored, also when it goes straight on as the head
  // of an empty buffer, so the entry clock gates do not wait for the issue
  // decision. Such a beat is popped in the same cycle and leaves no entry.
  assign push = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer_q == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_entry;
    end

    assign entry_word[i] = entry_q;
  end

  assign stored_entry = entry_word[read_pointer_q];

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  assign head_entry     = empty ? in_entry : stored_entry;
  assign head_valid     = !empty || in_valid;
  assign head_data      = head_entry[QUARTER_BITS-1:0];
  assign head_threshold = head_entry[QUARTER_BITS +: THRESHOLD_BITS];
  assign head_last      = head_entry[ENTRY_BITS-1];
  assign ingress_credit = pop;

endmodule
