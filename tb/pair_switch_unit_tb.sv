// =============================================================================
// pair_switch_unit_tb.sv - pair switch random traffic testbench
// =============================================================================

// Arrays of plain queues lose words under Verilator when indexed by a
// variable, so every agent's queue is an object of its own.
class word_queue;
  logic [are_pkg::FLIT_BITS:0] words [$];

  function void push(input logic [are_pkg::FLIT_BITS:0] word);
    words.push_back(word);
  endfunction

  function logic [are_pkg::FLIT_BITS:0] pop();
    return words.pop_front();
  endfunction

  function logic [are_pkg::FLIT_BITS:0] front();
    return words[0];
  endfunction

  function int size();
    return words.size();
  endfunction
endclass

module pair_switch_unit_tb;
  import are_pkg::*;

  localparam int                   TILES          = 40;
  localparam logic [TILE_BITS-1:0] FIRST_TILE     = 18'h3FFFC;
  localparam int                   TIMEOUT_CYCLES = 200000;
  localparam int                   RATE_PERIOD    = 400;
  localparam int                   EXPECTED_LATENCY = 3;

  localparam int END_BIT        = QUEUE_WORD_BITS - 1;
  localparam int TILE_LSB       = PAIR_BITS - TILE_BITS;
  localparam int SLICE_LSB      = BF16_BITS + 3;
  localparam int FIFOS          = PEERS * SLICES;

  logic clk;
  logic rst;
  int   cycle = 0;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic [PEERS-1:0]                           peer_valid;
  logic [PEERS-1:0]                           peer_last;
  logic [PEERS-1:0][FLIT_BITS-1:0]            peer_data;
  logic [PEERS-1:0]                           peer_credit;
  logic                                       egress_valid;
  logic                                       egress_last;
  logic [FLIT_BITS-1:0]                       egress_data;
  logic                                       egress_credit;
  logic [SLICES-1:0]                          local_valid;
  logic [SLICES-1:0][LOCAL_WORD_BITS-1:0]     local_data;
  logic [SLICES-1:0]                          local_credit;
  logic [SLICES-1:0][PEERS-1:0]               slice_peer_valid;
  logic [SLICES-1:0][PEERS*QUEUE_WORD_BITS-1:0] slice_peer_data;
  logic [SLICES-1:0][PEERS-1:0]               slice_peer_credit;
  logic [PEERS*TILE_BITS-1:0]                 status_peer_tile;
  logic [PEERS-1:0]                           status_peer_seen;
  logic [SWITCH_CHAINS-1:0]                   scan_out;

  pair_switch dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .config_clear_status  (1'b0),
    .status_peer_tile     (status_peer_tile),
    .status_peer_seen     (status_peer_seen),
    .peer0_valid          (peer_valid[0]),
    .peer0_last           (peer_last[0]),
    .peer0_data           (peer_data[0]),
    .peer0_credit         (peer_credit[0]),
    .peer1_valid          (peer_valid[1]),
    .peer1_last           (peer_last[1]),
    .peer1_data           (peer_data[1]),
    .peer1_credit         (peer_credit[1]),
    .peer2_valid          (peer_valid[2]),
    .peer2_last           (peer_last[2]),
    .peer2_data           (peer_data[2]),
    .peer2_credit         (peer_credit[2]),
    .egress_valid         (egress_valid),
    .egress_last          (egress_last),
    .egress_data          (egress_data),
    .egress_credit        (egress_credit),
    .slice0_local_valid   (local_valid[0]),
    .slice0_local_data    (local_data[0]),
    .slice0_egress_credit (local_credit[0]),
    .slice0_peer_valid    (slice_peer_valid[0]),
    .slice0_peer_data     (slice_peer_data[0]),
    .slice0_peer_credit   (slice_peer_credit[0]),
    .slice1_local_valid   (local_valid[1]),
    .slice1_local_data    (local_data[1]),
    .slice1_egress_credit (local_credit[1]),
    .slice1_peer_valid    (slice_peer_valid[1]),
    .slice1_peer_data     (slice_peer_data[1]),
    .slice1_peer_credit   (slice_peer_credit[1]),
    .slice2_local_valid   (local_valid[2]),
    .slice2_local_data    (local_data[2]),
    .slice2_egress_credit (local_credit[2]),
    .slice2_peer_valid    (slice_peer_valid[2]),
    .slice2_peer_data     (slice_peer_data[2]),
    .slice2_peer_credit   (slice_peer_credit[2]),
    .slice3_local_valid   (local_valid[3]),
    .slice3_local_data    (local_data[3]),
    .slice3_egress_credit (local_credit[3]),
    .slice3_peer_valid    (slice_peer_valid[3]),
    .slice3_peer_data     (slice_peer_data[3]),
    .slice3_peer_credit   (slice_peer_credit[3])
  );

  // ---------------------------------------------------------------------------
  // Stimulus generation
  // ---------------------------------------------------------------------------
  word_queue                  local_queue [SLICES];
  word_queue                  egress_expect [SLICES];
  word_queue                  flit_queue [PEERS];
  word_queue                  peer_expect [FIFOS];
  logic [TILE_BITS-1:0]       last_peer_tile [PEERS];
  int                         local_words;
  int                         peer_words;

  // Mostly spread counts, with empty and capped slices
  function automatic int pair_count();
    int draw;

    draw = int'($urandom_range(99));
    if (draw < 10) begin
      return 0;
    end
    if (draw < 30) begin
      return MAX_PAIR_CAP;
    end
    return int'($urandom_range(MAX_PAIR_CAP, 1));
  endfunction

  // Ascending element numbers of one slice; bits e[4:3] carry the slice
  function automatic void make_elements(input int count, input logic [1:0] slice,
                                        ref logic [ELEMENT_BITS-1:0] elements[$]);
    int offset;

    elements.delete();
    offset = int'($urandom_range(40));
    for (int i = 0; i < count; i++) begin
      elements.push_back({9'(offset >> 3), slice, 3'(offset)});
      offset += 1 + int'($urandom_range(59));
    end
  endfunction

  function automatic logic [PAIR_BITS-1:0] make_pair(input logic [TILE_BITS-1:0] tile,
                                                    input logic [ELEMENT_BITS-1:0] element);
    return {tile, element, 16'($urandom())};
  endfunction

  function automatic logic [QUEUE_WORD_BITS-1:0] marker(input logic [TILE_BITS-1:0] tile);
    return {1'b1, tile, {(PAIR_BITS - TILE_BITS){1'b0}}};
  endfunction

  // One beat is one credit group
  task automatic make_local_tile(input logic [TILE_BITS-1:0] tile);
    logic [ELEMENT_BITS-1:0] elements[$];
    logic [PAIR_BITS-1:0]    pair;
    logic                    group_last;

    for (int s = 0; s < SLICES; s++) begin
      make_elements(pair_count(), 2'(s), elements);
      for (int i = 0; i < elements.size(); i++) begin
        pair       = make_pair(tile, elements[i]);
        group_last = (i == elements.size() - 1)
                     || (elements[i + 1][ELEMENT_BITS-1:5] != elements[i][ELEMENT_BITS-1:5]);
        egress_expect[s].push({1'b0, pair});
        pair[SLICE_LSB +: 2] = 2'b00;
        local_queue[s].push({group_last, 1'b0, pair});
      end
      local_queue[s].push({1'b1, marker(tile)});
      egress_expect[s].push(marker(tile));
    end
  endtask

  // Flits mix the slices at random and may defer an end flag to a later flit
  task automatic make_peer_tile(input int p, input logic [TILE_BITS-1:0] tile);
    word_queue               pending [SLICES];
    logic [ELEMENT_BITS-1:0] elements[$];
    logic [PAIR_BITS-1:0]    pair;
    logic [SLICES-1:0]       flags_sent;
    logic [SLICES-1:0]       flags;
    logic [FLIT_BITS-1:0]    flit;
    int                      size;
    int                      count;
    int                      left;
    int                      s;

    for (int i = 0; i < SLICES; i++) begin
      pending[i] = new();
      make_elements(pair_count(), 2'(i), elements);
      foreach (elements[k]) begin
        pending[i].push(make_pair(tile, elements[k]));
      end
    end

    flags_sent = '0;
    while (flags_sent != '1) begin
      flit  = '0;
      count = 0;
      flags = '0;
      size  = ($urandom_range(3) == 0) ? FLIT_PAIRS : int'($urandom_range(FLIT_PAIRS, 1));
      while (count < size) begin
        left = 0;
        for (int i = 0; i < SLICES; i++) begin
          left += pending[i].size();
        end
        if (left == 0) begin
          break;
        end
        do begin
          s = int'($urandom_range(SLICES - 1));
        end while (pending[s].size() == 0);
        pair = PAIR_BITS'(pending[s].pop());
        flit[count * PAIR_BITS +: PAIR_BITS] = pair;
        peer_expect[p * SLICES + s].push({1'b0, pair});
        count++;
      end
      for (int i = 0; i < SLICES; i++) begin
        if (!flags_sent[i] && (pending[i].size() == 0) && ($urandom_range(3) != 0)) begin
          flags[i] = 1'b1;
        end
      end
      if ((count == 0) && (flags == '0)) begin
        for (int i = 0; i < SLICES; i++) begin
          flags[i] = !flags_sent[i] && (pending[i].size() == 0);
        end
      end
      for (int i = 0; i < SLICES; i++) begin
        if (flags[i]) begin
          peer_expect[p * SLICES + i].push(marker(tile));
        end
      end
      flags_sent |= flags;
      flit[FLIT_COUNT_LSB +: 4]       = 4'(count);
      flit[FLIT_TILE_LSB +: TILE_BITS] = tile;
      flit[FLIT_END_LSB +: SLICES]    = flags;
      flit_queue[p].push({flags_sent == '1, flit});
    end
    last_peer_tile[p] = tile;
  endtask

  initial begin
    foreach (local_queue[s]) begin
      local_queue[s]   = new();
      egress_expect[s] = new();
    end
    foreach (flit_queue[p]) begin
      flit_queue[p] = new();
    end
    foreach (peer_expect[f]) begin
      peer_expect[f] = new();
    end
    local_words = 0;
    peer_words  = 0;
    for (int t = 0; t < TILES; t++) begin
      make_local_tile(FIRST_TILE + TILE_BITS'(t));
      for (int p = 0; p < PEERS; p++) begin
        make_peer_tile(p, FIRST_TILE + TILE_BITS'(t));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      local_words += local_queue[s].size();
    end
    for (int f = 0; f < FIFOS; f++) begin
      peer_words += peer_expect[f].size();
    end
    $display("generated %0d local words and %0d peer words over %0d tiles",
             local_words, peer_words, TILES);
  end

  // ---------------------------------------------------------------------------
  // Rates
  // ---------------------------------------------------------------------------
  // Percent chance per cycle; a zero stalls that agent for a whole period.
  int local_rate [SLICES];
  int peer_rate [PEERS];
  int sink_rate [FIFOS];
  int egress_rate;

  function automatic int draw_rate();
    int draw;

    draw = int'($urandom_range(9));
    if (draw == 0) begin
      return 0;
    end
    if (draw < 4) begin
      return 100;
    end
    return int'($urandom_range(90, 10));
  endfunction

  always @(posedge clk) begin
    if ((cycle % RATE_PERIOD) == 0) begin
      for (int s = 0; s < SLICES; s++) begin
        local_rate[s] = draw_rate();
      end
      for (int p = 0; p < PEERS; p++) begin
        peer_rate[p] = draw_rate();
      end
      for (int f = 0; f < FIFOS; f++) begin
        sink_rate[f] = draw_rate();
      end
      egress_rate = draw_rate();
    end
  end

  // ---------------------------------------------------------------------------
  // Slice local words
  // ---------------------------------------------------------------------------
  logic                       latency_phase;
  int                         local_credits [SLICES];
  int                         latency_start;
  logic [PAIR_BITS-1:0]       latency_pair;

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [LOCAL_WORD_BITS-1:0] word;
      logic                       send;

      if (rst) begin
        local_credits[s] = EGRESS_CREDITS;
        local_valid[s]  <= 1'b0;
      end else begin
        local_credits[s] += int'(local_credit[s]);
        if (local_credits[s] > EGRESS_CREDITS) begin
          fail($sformatf("slice %0d credits above %0d", s, EGRESS_CREDITS));
        end
        send = (local_queue[s].size() != 0)
               && (latency_phase || (int'($urandom_range(99)) < local_rate[s]))
               && (local_credits[s] != 0);
        local_valid[s] <= send;
        if (send) begin
          word = LOCAL_WORD_BITS'(local_queue[s].pop());
          local_credits[s]--;
          local_data[s] <= word;
          if (latency_phase && !word[END_BIT]) begin
            latency_start = cycle;
          end
        end
      end
    end
  end

  // The credits must cover every word the buffer holds
  `define CHECK_EGRESS_ROOM(S) \
    if (!rst && dut.u_egress_buffer_``S.store \
        && (dut.u_egress_buffer_``S.stored_count_q == 7'(EGRESS_BUFFER_DEPTH))) begin \
      fail($sformatf("egress buffer %0d written while full", S)); \
    end

  always @(posedge clk) begin
    `CHECK_EGRESS_ROOM(0)
    `CHECK_EGRESS_ROOM(1)
    `CHECK_EGRESS_ROOM(2)
    `CHECK_EGRESS_ROOM(3)
  end

  // ---------------------------------------------------------------------------
  // Egress flits
  // ---------------------------------------------------------------------------
  int                   egress_held;
  int                   egress_flits;
  int                   egress_pairs;
  int                   full_flits;
  logic [TILE_BITS-1:0] egress_tile;
  logic [SLICES-1:0]    flags_seen;
  int                   latency;

  task automatic check_flit(input logic last, input logic [FLIT_BITS-1:0] flit);
    logic [3:0]                 count;
    logic [TILE_BITS-1:0]       tile;
    logic [SLICES-1:0]          flags;
    logic [PAIR_BITS-1:0]       pair;
    logic [QUEUE_WORD_BITS-1:0] expected;
    int                         s;

    count = flit[FLIT_COUNT_LSB +: 4];
    tile  = flit[FLIT_TILE_LSB +: TILE_BITS];
    flags = flit[FLIT_END_LSB +: SLICES];

    if (flit[FLIT_BITS-1:FLIT_END_LSB+SLICES] != '0) begin
      fail("flit header reserved bits set");
    end
    if (count > 4'(FLIT_PAIRS)) begin
      fail($sformatf("flit count %0d", count));
    end
    if ((count == 0) && (flags == '0)) begin
      fail("empty flit sent");
    end
    if (tile != egress_tile) begin
      fail($sformatf("flit of tile %0h while tile %0h is open", tile, egress_tile));
    end

    for (int k = 0; k < FLIT_PAIRS; k++) begin
      pair = flit[k * PAIR_BITS +: PAIR_BITS];
      if (k >= int'(count)) begin
        if (pair != '0) begin
          fail($sformatf("unused pair slot %0d not zero", k));
        end
        continue;
      end
      if (pair[TILE_LSB +: TILE_BITS] != tile) begin
        fail($sformatf("pair %0d of tile %0h in a flit of tile %0h", k,
                       pair[TILE_LSB +: TILE_BITS], tile));
      end
      s = int'(pair[SLICE_LSB +: 2]);
      if (egress_expect[s].size() == 0) begin
        fail($sformatf("unexpected pair %0h from slice %0d", pair, s));
        continue;
      end
      expected = QUEUE_WORD_BITS'(egress_expect[s].pop());
      if (expected != {1'b0, pair}) begin
        fail($sformatf("slice %0d pair %0h, expected %0h", s, pair, expected));
      end
      if (latency_phase && (pair == latency_pair)) begin
        latency = cycle - 1 - latency_start;
      end
      egress_pairs++;
    end

    for (int i = 0; i < SLICES; i++) begin
      if (!flags[i]) begin
        continue;
      end
      if (flags_seen[i]) begin
        fail($sformatf("second end flag of slice %0d in tile %0h", i, tile));
      end
      if ((egress_expect[i].size() == 0) || (egress_expect[i].front() != 513'(marker(tile)))) begin
        fail($sformatf("end flag of slice %0d ahead of its pairs", i));
      end else begin
        void'(egress_expect[i].pop());
      end
    end
    flags_seen |= flags;

    if (last != (flags_seen == '1)) begin
      fail($sformatf("tlast %0b with end flags %b", last, flags_seen));
    end
    if (flags_seen == '1) begin
      flags_seen  = '0;
      egress_tile = egress_tile + 1'b1;
    end
    if (count == 4'(FLIT_PAIRS)) begin
      full_flits++;
    end
    egress_flits++;
  endtask

  // The top's egress FIFO model drains at the egress rate
  always @(posedge clk) begin
    if (rst) begin
      egress_held   = 0;
      egress_flits  = 0;
      egress_pairs  = 0;
      full_flits    = 0;
      egress_tile   = FIRST_TILE;
      flags_seen    = '0;
      egress_credit <= 1'b0;
    end else begin
      if (egress_valid) begin
        if (egress_held == EGRESS_FLIT_CREDITS) begin
          fail("egress flit without a credit");
        end
        egress_held++;
        check_flit(egress_last, egress_data);
      end
      egress_credit <= 1'b0;
      if ((egress_held != 0) && (latency_phase || (int'($urandom_range(99)) < egress_rate))) begin
        egress_held--;
        egress_credit <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peer flits
  // ---------------------------------------------------------------------------
  int peer_credits [PEERS];

  always @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      logic [FLIT_BITS:0] entry;
      logic               send;

      if (rst) begin
        peer_credits[p] = PEER_FLIT_CREDITS;
        peer_valid[p]  <= 1'b0;
        peer_last[p]   <= 1'b0;
      end else begin
        peer_credits[p] += int'(peer_credit[p]);
        if (peer_credits[p] > PEER_FLIT_CREDITS) begin
          fail($sformatf("peer %0d credits above %0d", p, PEER_FLIT_CREDITS));
        end
        send = (flit_queue[p].size() != 0) && (peer_credits[p] != 0)
               && (int'($urandom_range(99)) < peer_rate[p]);
        peer_valid[p] <= send;
        if (send) begin
          entry = flit_queue[p].pop();
          peer_credits[p]--;
          peer_last[p] <= entry[FLIT_BITS];
          peer_data[p] <= entry[FLIT_BITS-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice peer head queues
  // ---------------------------------------------------------------------------
  int head_count [FIFOS];
  int delivered;

  always @(posedge clk) begin
    for (int f = 0; f < FIFOS; f++) begin
      int                         s;
      int                         p;
      logic [QUEUE_WORD_BITS-1:0] word;
      logic [QUEUE_WORD_BITS-1:0] expected;

      s = f % SLICES;
      p = f / SLICES;
      if (rst) begin
        head_count[f]              = 0;
        delivered                  = 0;
        slice_peer_credit[s][p]   <= 1'b0;
      end else begin
        if (slice_peer_valid[s][p]) begin
          word = slice_peer_data[s][p * QUEUE_WORD_BITS +: QUEUE_WORD_BITS];
          if (head_count[f] == PEER_HEAD_DEPTH) begin
            fail($sformatf("peer %0d word to full head queue of slice %0d", p, s));
          end
          head_count[f]++;
          delivered++;
          if (peer_expect[f].size() == 0) begin
            fail($sformatf("unexpected word %0h from peer %0d to slice %0d", word, p, s));
          end else begin
            expected = QUEUE_WORD_BITS'(peer_expect[f].pop());
            if (word != expected) begin
              fail($sformatf("peer %0d slice %0d word %0h, expected %0h", p, s, word, expected));
            end
          end
        end
        slice_peer_credit[s][p] <= 1'b0;
        if ((head_count[f] != 0) && (int'($urandom_range(99)) < sink_rate[f])) begin
          head_count[f]--;
          slice_peer_credit[s][p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coverage counts
  // ---------------------------------------------------------------------------
  int fifo_full_cycles;
  int credit_stall_cycles;
  int stored_words;
  int flit_buffer_full_cycles;

  always @(posedge clk) begin
    if (rst) begin
      fifo_full_cycles        = 0;
      credit_stall_cycles     = 0;
      stored_words            = 0;
      flit_buffer_full_cycles = 0;
    end else begin
      fifo_full_cycles    += int'(dut.fifo_full != '0);
      credit_stall_cycles += int'(dut.u_flit_packer.close && !dut.u_flit_packer.send);
      stored_words        += int'(dut.u_egress_buffer_0.store) + int'(dut.u_egress_buffer_1.store)
                             + int'(dut.u_egress_buffer_2.store) + int'(dut.u_egress_buffer_3.store);
      for (int p = 0; p < PEERS; p++) begin
        flit_buffer_full_cycles += int'(peer_credits[p] == 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence and summary
  // ---------------------------------------------------------------------------
  function automatic int outstanding();
    int total;

    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += local_queue[s].size() + egress_expect[s].size();
    end
    for (int p = 0; p < PEERS; p++) begin
      total += flit_queue[p].size();
    end
    for (int f = 0; f < FIFOS; f++) begin
      total += peer_expect[f].size();
    end
    return total;
  endfunction

  task automatic wait_drained();
    while ((outstanding() != 0) && (cycle < TIMEOUT_CYCLES)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
  endtask

  initial begin
    rst           = 1'b1;
    latency_phase = 1'b0;
    latency       = -1;
    errors        = 0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    wait_drained();
    if (outstanding() != 0) begin
      fail($sformatf("timeout with %0d words outstanding", outstanding()));
    end
    $display("random traffic: %0d flits, %0d pairs, %0d full flits, %0d peer words, %0d cycles",
             egress_flits, egress_pairs, full_flits, delivered, cycle);
    $display("cycles with a peer FIFO full %0d, flit closed without credit %0d, peer port without credit %0d; words through the egress macros %0d",
             fifo_full_cycles, credit_stall_cycles, flit_buffer_full_cycles, stored_words);

    // Quiet buffers, one pair, then the end markers of its tile
    latency_phase = 1'b1;
    latency_pair  = {FIRST_TILE + TILE_BITS'(TILES), 14'h0123, 16'h3F80};
    egress_expect[0].push({1'b0, latency_pair});
    local_queue[0].push({1'b1, 1'b0, latency_pair});
    repeat (20) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      local_queue[s].push({1'b1, marker(FIRST_TILE + TILE_BITS'(TILES))});
      egress_expect[s].push(marker(FIRST_TILE + TILE_BITS'(TILES)));
    end
    wait_drained();
    $display("latency from slice port to egress port: %0d cycles", latency);
    if (latency != EXPECTED_LATENCY) begin
      fail($sformatf("latency %0d, expected %0d", latency, EXPECTED_LATENCY));
    end

    // Everything drained, so every credit is home
    for (int s = 0; s < SLICES; s++) begin
      if (local_credits[s] != EGRESS_CREDITS) begin
        fail($sformatf("slice %0d holds %0d of %0d credits", s, local_credits[s], EGRESS_CREDITS));
      end
    end
    for (int p = 0; p < PEERS; p++) begin
      if (peer_credits[p] != PEER_FLIT_CREDITS) begin
        fail($sformatf("peer %0d holds %0d of %0d credits", p, peer_credits[p], PEER_FLIT_CREDITS));
      end
      if (!status_peer_seen[p]
          || (status_peer_tile[p * TILE_BITS +: TILE_BITS] != last_peer_tile[p])) begin
        fail($sformatf("peer %0d status tile %0h, expected %0h", p,
                       status_peer_tile[p * TILE_BITS +: TILE_BITS], last_peer_tile[p]));
      end
    end
    if (egress_held != 0) begin
      fail("egress flits left in the top FIFO model");
    end
    if (egress_tile != FIRST_TILE + TILE_BITS'(TILES + 1)) begin
      fail($sformatf("egress tile %0h at the end", egress_tile));
    end

    if (errors == 0) begin
      $display("PASS pair_switch_unit_tb");
    end else begin
      $display("FAIL pair_switch_unit_tb: %0d errors", errors);
      $fatal(1, "pair switch unit test failed");
    end
    $finish;
  end

endmodule
