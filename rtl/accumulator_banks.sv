// =============================================================================
// accumulator_banks.sv - merged sum storage with word combining
// =============================================================================

module accumulator_banks
  import are_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          sum_issue,
  input  logic                          pipe_busy,
  input  logic [OFFSET_BITS:0]          merge_floor,
  input  logic                          merge_tile,

  input  logic                          sum_valid,
  input  logic [OFFSET_BITS-1:0]        sum_offset,
  input  logic                          sum_tile,
  input  logic [FP32_BITS-1:0]          sum_value,
  output logic                          full,

  input  logic                          read_go,
  input  logic [8:0]                    read_group,
  input  logic                          read_tile,
  output logic [3:0][63:0]              read_data,
  output logic [3:0]                    read_written,

  output logic                          oldest_valid,
  output logic                          oldest_tile,
  output logic [8:0]                    oldest_group
);

  localparam int BANKS         = 8;
  localparam int WORD_BITS     = OFFSET_BITS - 1;
  localparam int GROUPS        = 512;
  localparam int QUEUE_DEPTH   = 16;
  localparam int QUEUE_BITS    = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic                  tile;
    logic [WORD_BITS-1:0]  word;
    logic [63:0]           data;
  } write_t;

  // ---------------------------------------------------------------------------
  // Combining register
  // ---------------------------------------------------------------------------

  // Each offset is merged once per tile, so the two halves of a word arrive
  // back to back in merge order. An even half waits here for its odd partner
  // and is written alone once the partner can no longer come, which is when
  // the tree is empty and the merge floor is past the odd offset.
  logic                    hold_valid;
  logic                    hold_tile;
  logic [OFFSET_BITS-1:0]  hold_offset;
  logic [FP32_BITS-1:0]    hold_value;

  logic                    pairs;
  logic                    partner_gone;
  logic                    emit_hold;
  logic                    emit_direct;
  logic                    load_hold;
  logic                    push;
  write_t                  push_entry;

  assign pairs = sum_valid && hold_valid && !hold_offset[0] && sum_offset[0]
              && sum_tile == hold_tile && sum_offset[OFFSET_BITS-1:1] == hold_offset[OFFSET_BITS-1:1];

  assign partner_gone = !pipe_busy
                     && (hold_tile != merge_tile || merge_floor > {1'b0, hold_offset[OFFSET_BITS-1:1], 1'b1});

  assign emit_hold   = hold_valid && !pairs && (hold_offset[0] || sum_valid || partner_gone);
  assign emit_direct = sum_valid && !hold_valid && sum_offset[0];
  assign load_hold   = sum_valid && !pairs && !emit_direct;
  assign push        = pairs || emit_hold || emit_direct;

  always_comb begin
    if (pairs) begin
      push_entry = '{tile: hold_tile, word: hold_offset[OFFSET_BITS-1:1], data: {sum_value, hold_value}};
    end else if (emit_hold) begin
      push_entry.tile = hold_tile;
      push_entry.word = hold_offset[OFFSET_BITS-1:1];
      push_entry.data = hold_offset[0] ? {hold_value, 32'h0} : {32'h0, hold_value};
    end else begin
      push_entry = '{tile: sum_tile, word: sum_offset[OFFSET_BITS-1:1], data: {sum_value, 32'h0}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= load_hold || (hold_valid && !pairs && !emit_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (load_hold) begin
      hold_tile   <= sum_tile;
      hold_offset <= sum_offset;
      hold_value  <= sum_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_BITS-1:0]  queue_write_pointer;
  logic [QUEUE_BITS-1:0]  queue_read_pointer;
  logic [QUEUE_BITS:0]    queue_count;
  write_t                 queue [QUEUE_DEPTH];
  write_t                 head;
  logic                   write_go;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_entry
    logic    entry_clk;
    write_t  entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write_pointer == QUEUE_BITS'(q)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign queue[q] = entry;
  end

  assign head = queue[queue_read_pointer];

  // ---------------------------------------------------------------------------
  // Pending write
  // ---------------------------------------------------------------------------

  // The queue head is copied into a register before it goes to the macros, so
  // the wide write data leaves a flop and not the queue's read mux.
  logic    pending_valid;
  logic    pending_clk;
  logic    load_pending;
  write_t  pending;

  assign load_pending = (!pending_valid || write_go) && queue_count != '0;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      pending_valid       <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + QUEUE_BITS'(push);
      queue_read_pointer  <= queue_read_pointer + QUEUE_BITS'(load_pending);
      queue_count         <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(load_pending);
      pending_valid       <= load_pending || (pending_valid && !write_go);
    end
  end

  // One reservation per sum from the cycle it leaves the merge. A pair of
  // halves gives one back when combined, and a write gives back its entry.
  logic [QUEUE_BITS:0] reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (QUEUE_BITS + 1)'(sum_issue) - (QUEUE_BITS + 1)'(pairs)
                - (QUEUE_BITS + 1)'(write_go);
    end
  end

  assign full = reserved >= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Write issue
  // ---------------------------------------------------------------------------

  // A word of the tile after the one being read out is written only once the
  // readout has passed its group. The readout wins a bank conflict.
  logic pending_passed;
  logic bank_taken;

  assign pending_passed = pending.tile == read_tile || pending.word[WORD_BITS-1:2] < read_group;
  assign bank_taken     = read_go && read_group[0] == pending.word[2];
  assign write_go       = pending_valid && pending_passed && !bank_taken;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_select;
    logic       write_select;

    assign read_select  = read_go && read_group[0] == 1'(b / 4);
    assign write_select = write_go && pending.word[2:0] == 3'(b);

    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (read_select | write_select),
      .we    (write_select),
      .addr  (read_select ? read_group[8:1] : pending.word[WORD_BITS-1:3]),
      .wdata (pending.data),
      .rdata (bank_rdata[b])
    );
  end

  logic read_half;

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_half <= read_group[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_data[k] = read_half ? bank_rdata[4 + k] : bank_rdata[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Written-word bits
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][3:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (read_go) begin
        written[read_group] <= 4'b0000;
      end
      if (write_go) begin
        written[pending.word[WORD_BITS-1:2]][pending.word[1:0]] <= 1'b1;
      end
    end
  end

  // The readout takes its bits from a copy of the eight groups around
  // read_group instead of a 512-way mux. The copy follows every clear and
  // write of its groups, and loads the next eight (with this cycle's write)
  // when the readout leaves the last group of the row.
  localparam int ROW_GROUPS = 8;
  localparam int ROWS       = GROUPS / ROW_GROUPS;

  logic [$clog2(ROWS)-1:0]     next_row;
  logic [ROW_GROUPS-1:0][3:0]  written_row;
  logic [ROW_GROUPS-1:0][3:0]  upcoming_row;
  logic                        row_moves;
  logic [8:0]                  write_group;

  assign row_moves   = read_go && (&read_group[2:0]);
  assign write_group = pending.word[WORD_BITS-1:2];

  always_comb begin
    upcoming_row = written[int'(next_row)*ROW_GROUPS +: ROW_GROUPS];
    if (write_go && write_group[8:3] == next_row) begin
      upcoming_row[write_group[2:0]][pending.word[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_row    <= 6'd1;
      written_row <= '0;
    end else if (row_moves) begin
      next_row    <= next_row + 1'b1;
      written_row <= upcoming_row;
    end else begin
      if (read_go) begin
        written_row[read_group[2:0]] <= 4'b0000;
      end
      if (write_go && write_group[8:3] == read_group[8:3]) begin
        written_row[write_group[2:0]][pending.word[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_written <= written_row[read_group[2:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest word not yet written
  // ---------------------------------------------------------------------------

  always_comb begin
    if (pending_valid) begin
      oldest_valid = 1'b1;
      oldest_tile  = pending.tile;
      oldest_group = pending.word[WORD_BITS-1:2];
    end else if (queue_count != '0) begin
      oldest_valid = 1'b1;
      oldest_tile  = head.tile;
      oldest_group = head.word[WORD_BITS-1:2];
    end else begin
      oldest_valid = hold_valid;
      oldest_tile  = hold_tile;
      oldest_group = hold_offset[OFFSET_BITS-1:3];
    end
  end

endmodule
