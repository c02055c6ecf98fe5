// =============================================================================
// flit_input_buffer.sv - peer port flit entries and credits
// =============================================================================

module flit_input_buffer
  import are_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    peer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0]                    peer_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                    peer_credit,

  output logic                                    head_valid,
  output logic                                    head_sequence,
  output logic [SLICES-1:0][FLIT_PAIRS-1:0]       head_slice_pairs,
  output logic [SLICES-1:0]                       head_end_flags,
  output logic [TILE_BITS-1:0]                    head_tile,
  output logic [FLIT_PAIRS-1:0][PAIR_BITS-1:0]    head_pairs,
  input  logic                                    pop,

  output logic [TILE_BITS-1:0]                    status_tile,
  output logic                                    status_seen
);

  localparam int KEPT_BITS = FLIT_END_LSB + SLICES;
  localparam int SLICE_LSB = BF16_BITS + 3;
  localparam int ENTRIES   = PEER_FLIT_CREDITS;

  // ---------------------------------------------------------------------------
  // Flit entries
  // ---------------------------------------------------------------------------
  // The entries are the port register for peer_data. Bits above the end flags
  // are zero by format and are not kept. peer_valid meets only the write
  // slot, the room flop and the arrival flop, because the unpacker sits far
  // from the peer pins.
  //
  // The gate of the write slot is open whenever its entry is free, with or
  // without a flit, so that no port reaches a gate enable. A gate is clocked
  // about 150 ps ahead of its registers, which a port path cannot spare. A
  // free entry takes idle data harmlessly, and only a flit moves the slot.
  logic [ENTRIES-1:0]                write_slot_q;
  logic                              room_q;
  logic [ENTRIES-1:0][KEPT_BITS-1:0] entry;
  logic [ENTRIES-1:0]                entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= ENTRIES'(1);
    end else if (peer_valid) begin
      write_slot_q <= {write_slot_q[ENTRIES-2:0], write_slot_q[ENTRIES-1]};
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (room_q && write_slot_q[i]),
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
  // Occupancy
  // ---------------------------------------------------------------------------
  // The held count leaves out the flit written in the last cycle, which the
  // arrival flop stands for, so the port valid reaches no adder.
  logic       arrival_q;
  logic [2:0] held_count_q;

  logic [2:0] held_count_next;

  assign held_count_next = held_count_q + 3'(arrival_q) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_q    <= 1'b0;
      held_count_q <= '0;
      room_q       <= 1'b1;
    end else begin
      arrival_q    <= peer_valid;
      held_count_q <= held_count_next;
      room_q       <= (4'(held_count_next) + 4'(peer_valid)) < 4'(ENTRIES);
    end
  end

  assign head_valid = arrival_q || (held_count_q != '0);

  // ---------------------------------------------------------------------------
  // Head pointers
  // ---------------------------------------------------------------------------
  // The head is held in several equal copies, each with a small load: two
  // one-hot copies select the steering masks, a binary one selects the tile,
  // and one per pair of slots selects those slots' 96 bits. Keep all copies.
  localparam int SELECT_COPIES = 2;
  localparam int PAIR_COPIES   = FLIT_PAIRS / 2;

  logic [SELECT_COPIES-1:0][ENTRIES-1:0] head_slot_q;
  logic [1:0]                            tile_pointer_q;
  logic [PAIR_COPIES-1:0][1:0]           pair_pointer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot_q    <= {SELECT_COPIES{ENTRIES'(1)}};
      tile_pointer_q <= '0;
      pair_pointer_q <= '0;
    end else if (pop) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        head_slot_q[c] <= {head_slot_q[c][ENTRIES-2:0], head_slot_q[c][ENTRIES-1]};
      end
      tile_pointer_q <= tile_pointer_q + 2'd1;
      for (int c = 0; c < PAIR_COPIES; c++) begin
        pair_pointer_q[c] <= pair_pointer_q[c] + 2'd1;
      end
    end
  end

  assign head_sequence = tile_pointer_q[0];

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------
  // The slice of every pair is decoded in each entry before the head select,
  // so only an AND-OR lies between the head copies and the unpacker.
  logic [ENTRIES-1:0][SLICES-1:0][FLIT_PAIRS-1:0] entry_slice_pairs;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < FLIT_PAIRS; k++) begin
          entry_slice_pairs[i][s][k] = (4'(k) < entry[i][FLIT_COUNT_LSB +: 4])
                                       && (entry[i][k * PAIR_BITS + SLICE_LSB +: 2] == 2'(s));
        end
      end
    end
  end

  always_comb begin
    head_slice_pairs = '0;
    head_end_flags   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (head_slot_q[s / 2][i]) begin
          head_slice_pairs[s] = head_slice_pairs[s] | entry_slice_pairs[i][s];
        end
      end
      if (head_slot_q[0][i]) begin
        head_end_flags = head_end_flags | entry[i][FLIT_END_LSB +: SLICES];
      end
    end
  end

  assign head_tile = entry[tile_pointer_q][FLIT_TILE_LSB +: TILE_BITS];

  always_comb begin
    for (int k = 0; k < FLIT_PAIRS; k++) begin
      head_pairs[k] = entry[pair_pointer_q[k / 2]][k * PAIR_BITS +: PAIR_BITS];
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
  // The status pins are at the far edge, so the tile is taken from the entry
  // two cycles after the write. A ring of its own follows the written slot,
  // which keeps the write slot and the arrival flop by their loads.
  logic                 status_load_q;
  logic [ENTRIES-1:0]   status_slot_q;
  logic [TILE_BITS-1:0] status_tile_q;
  logic                 status_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_load_q <= 1'b0;
      status_slot_q <= ENTRIES'(1);
    end else begin
      status_load_q <= arrival_q;
      if (status_load_q) begin
        status_slot_q <= {status_slot_q[ENTRIES-2:0], status_slot_q[ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_tile_q <= '0;
      status_seen_q <= 1'b0;
    end else if (status_load_q) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (status_slot_q[i]) begin
          status_tile_q <= entry[i][FLIT_TILE_LSB +: TILE_BITS];
        end
      end
      status_seen_q <= 1'b1;
    end
  end

  assign status_tile = status_tile_q;
  assign status_seen = status_seen_q;

endmodule
