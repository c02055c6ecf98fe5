// =============================================================================
// egress_staging_queue.sv - compacted beats in, one pair word out
// =============================================================================

module egress_staging_queue
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 write,
  input  logic [3:0]                           write_count,
  input  logic [LANES*(LOCAL_WORD_BITS-1)-1:0] write_entries,

  output logic                                 local_pair_valid,
  output logic [LOCAL_WORD_BITS-1:0]           local_pair_data
);

  localparam int ENTRY_BITS = LOCAL_WORD_BITS - 1;
  localparam int SLICE_LSB  = BF16_BITS + 3;
  localparam int BANKS      = LANES;
  localparam int ROWS       = 8;
  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int PTR_BITS   = BANK_BITS + ROW_BITS;
  localparam int END_BIT    = QUEUE_WORD_BITS - 1;
  localparam int TILE_LSB   = PAIR_BITS - TILE_BITS;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0]        tail_q;
  logic [PTR_BITS-1:0]        head_q;
  logic [PTR_BITS:0]          count_q;
  logic                       marker_pending_q;
  logic [TILE_BITS-1:0]       marker_tile_q;
  logic [3:0]                 accepted;
  logic                       pop;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [LOCAL_WORD_BITS-1:0] head_word;

  assign accepted = write ? write_count : 4'd0;
  assign pop      = !marker_pending_q && (count_q != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q           <= '0;
      head_q           <= '0;
      count_q          <= '0;
      marker_pending_q <= 1'b0;
    end else begin
      tail_q  <= tail_q + PTR_BITS'(accepted);
      head_q  <= head_q + PTR_BITS'(pop);
      count_q <= count_q + (PTR_BITS+1)'(accepted) - (PTR_BITS+1)'(pop);

      if (marker_pending_q) begin
        marker_pending_q <= 1'b0;
      end else if (pop) begin
        marker_pending_q <= head_entry[ENTRY_BITS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      marker_tile_q <= head_word[TILE_LSB +: TILE_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Banked storage
  // ---------------------------------------------------------------------------
  // Entry j of a beat goes to bank (tail + j) mod BANKS, so every bank takes at
  // most one write per cycle. All BANKS rows after the tail are written, also
  // past write_count, to keep the entry count off the row clock gates. This is
  // safe only because write is raised for beats that hold an egress credit,
  // which leaves at most 56 entries stored, so the extra rows never reach an
  // unread entry.

  logic [ENTRY_BITS-1:0] bank_entry [BANKS][ROWS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [BANK_BITS-1:0]  position;
    logic [BANK_BITS:0]    slot;
    logic [ROW_BITS-1:0]   row;
    logic [ENTRY_BITS-1:0] data;

    assign position   = BANK_BITS'(k) - tail_q[BANK_BITS-1:0];
    assign slot       = {1'b0, tail_q[BANK_BITS-1:0]} + {1'b0, position};
    assign row        = tail_q[PTR_BITS-1:BANK_BITS] + ROW_BITS'(slot[BANK_BITS]);
    assign data       = write_entries[ENTRY_BITS*position +: ENTRY_BITS];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                  row_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (write && (row == ROW_BITS'(r))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entry_q <= data;
      end

      assign bank_entry[k][r] = entry_q;
    end
  end

  assign head_entry = bank_entry[head_q[BANK_BITS-1:0]][head_q[PTR_BITS-1:BANK_BITS]];
  assign head_word  = {head_entry[ENTRY_BITS-2:SLICE_LSB], 2'b00, head_entry[SLICE_LSB-1:0]};

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------
  always_comb begin
    local_pair_valid = marker_pending_q || (count_q != '0);
    local_pair_data  = head_word;
    if (marker_pending_q) begin
      local_pair_data                        = '0;
      local_pair_data[LOCAL_WORD_BITS-1]     = 1'b1;
      local_pair_data[END_BIT]               = 1'b1;
      local_pair_data[TILE_LSB +: TILE_BITS] = marker_tile_q;
    end
  end

endmodule
