// =============================================================================
// merge_unit_tb.sv - merge unit trace replay against the model
// =============================================================================

`ifndef MERGE_CASE
`define MERGE_CASE "merge_random.svh"
`endif

module merge_unit_tb;
  import are_pkg::*;

  `include `MERGE_CASE

  localparam int TIMEOUT_CYCLES = END_CYCLE + 100;

  logic clk;
  logic rst;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test: four head filters, the merge unit and the adder tree
  // ---------------------------------------------------------------------------

  logic [TILE_BITS-1:0]                 tile_q;
  logic [TILE_BITS-1:0]                 tile_next;
  logic                                 hold;

  logic [STREAMS-1:0]                   stored_valid;
  logic [STREAMS-1:0][QUEUE_WORD_BITS-1:0] stored_word;
  logic [STREAMS-1:0][1:0]              fresh_count;
  logic [STREAMS-1:0][QUEUE_WORD_BITS-1:0] fresh_word0;
  logic [STREAMS-1:0][QUEUE_WORD_BITS-1:0] fresh_word1;
  logic [STREAMS-1:0][1:0]              take_count;
  logic [STREAMS-1:0]                   stale_drop;

  logic [STREAMS-1:0]                   head_valid;
  logic [STREAMS-1:0]                   head_end;
  logic [STREAMS-1:0]                   head_end_pop;
  logic [STREAMS-1:0][OFFSET_BITS-1:0]  head_offset;
  logic [STREAMS-1:0][BF16_BITS-1:0]    head_value;
  logic [STREAMS-1:0]                   pop;
  logic                                 tile_advance;

  logic                                 out_valid;
  logic [OFFSET_BITS-1:0]               out_offset;
  logic [STREAMS-1:0]                   out_present;
  logic [STREAMS-1:0][BF16_BITS-1:0]    out_value;
  logic                                 tile_done;
  logic [OFFSET_BITS:0]                 floor_offset;

  assign tile_next = tile_q + 1'b1;

  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    head_filter u_head_filter (
      .clk          (clk),
      .rst          (rst),
      .enable       (1'b1),
      .reclassify   (1'b0),
      .tile         (tile_q),
      .tile_next    (tile_next),
      .tile_advance (tile_advance),
      .stored_valid (stored_valid[i]),
      .stored_word  (stored_word[i]),
      .fresh_count  (fresh_count[i]),
      .fresh_word0  (fresh_word0[i]),
      .fresh_word1  (fresh_word1[i]),
      .take_count   (take_count[i]),
      .pop          (pop[i]),
      .head_valid   (head_valid[i]),
      .head_end     (head_end[i]),
      .head_end_pop (head_end_pop[i]),
      .head_offset  (head_offset[i]),
      .head_value   (head_value[i]),
      .stale_drop   (stale_drop[i])
    );
  end

  merge_unit u_merge_unit (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_end_pop (head_end_pop),
    .head_offset  (head_offset),
    .head_value   (head_value),
    .pop          (pop),
    .tile_advance (tile_advance),
    .out_valid    (out_valid),
    .out_offset   (out_offset),
    .out_present  (out_present),
    .out_value    (out_value),
    .tile_done    (tile_done),
    .floor_offset (floor_offset)
  );

  // Sums follow the outputs in order through the adder tree.
  logic                    sum_valid;
  logic [OFFSET_BITS-1:0]  sum_offset;
  logic [FP32_BITS-1:0]    sum_value;

  merge_adder u_merge_adder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .config_rank  (RANK),
    .in_valid     (out_valid),
    .in_offset    (out_offset),
    .in_tile      (1'b0),
    .in_present   (out_present),
    .in_value     (out_value),
    .sum_valid    (sum_valid),
    .sum_offset   (sum_offset),
    // verilator lint_off PINCONNECTEMPTY
    .sum_tile     (),
    .busy         (),
    .oldest_valid (),
    .oldest_tile  (),
    .oldest_group (),
    // verilator lint_on PINCONNECTEMPTY
    .sum_value    (sum_value)
  );

  // ---------------------------------------------------------------------------
  // Replayed queues
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [QUEUE_WORD_BITS-1:0] case_word(int stream, int k);
    logic [11:0] offset;
    offset = IN_OFFSET[stream][k];
    return {IN_END[stream][k], IN_TILE[stream][k], offset[11:3], 2'b00, offset[2:0],
            IN_VALUE[stream][k]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  int taken [STREAMS];
  int consumed [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      int k;
      k = taken[i];
      stored_valid[i] = 1'b0;
      stored_word[i]  = '0;
      fresh_count[i]  = 2'd0;
      fresh_word0[i]  = '0;
      fresh_word1[i]  = '0;
      if (k < N_IN[i] && IN_CYCLE[i][k] < cycle) begin
        stored_valid[i] = 1'b1;
        stored_word[i]  = case_word(i, k);
      end else if (k < N_IN[i] && IN_CYCLE[i][k] == cycle) begin
        fresh_count[i] = 2'd1;
        fresh_word0[i] = case_word(i, k);
        if (k + 1 < N_IN[i] && IN_CYCLE[i][k + 1] == cycle) begin
          fresh_count[i] = 2'd2;
          fresh_word1[i] = case_word(i, k + 1);
        end
      end
    end
  end

  int hold_index;

  assign hold = !rst && hold_index < N_HOLD && HOLD_CYCLE[hold_index] == cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle      <= 0;
      tile_q     <= TILE_BITS'(TILE_START);
      hold_index <= 0;
      for (int i = 0; i < STREAMS; i++) begin
        taken[i]    <= 0;
        consumed[i] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
      if (tile_advance) begin
        tile_q <= tile_next;
      end
      if (hold) begin
        hold_index <= hold_index + 1;
      end
      for (int i = 0; i < STREAMS; i++) begin
        taken[i]    <= taken[i] + int'(take_count[i]);
        consumed[i] <= consumed[i] + ((pop[i] || stale_drop[i]) ? 1 : 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trace compare
  // ---------------------------------------------------------------------------

  int                   errors;
  int                   out_index;
  int                   done_index;
  int                   drop_index;
  int                   sum_index;
  logic [OFFSET_BITS:0] floor_last;
  logic                 done_last;

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("merge_unit_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  initial forever begin
    @(negedge clk);
    if (!rst && cycle <= END_CYCLE) begin
      logic                expect_out;
      logic                expect_done;
      logic [STREAMS-1:0]  expect_drop;

      expect_out = out_index < N_OUT && OUT_CYCLE[out_index] == cycle;
      if (out_valid !== expect_out) begin
        report($sformatf("out_valid %b, expected %b", out_valid, expect_out));
      end
      if (expect_out && out_valid === 1'b1) begin
        if (out_offset !== OUT_OFFSET[out_index]) begin
          report($sformatf("out_offset %h, expected %h", out_offset, OUT_OFFSET[out_index]));
        end
        if (out_present !== OUT_PRESENT[out_index]) begin
          report($sformatf("out_present %b, expected %b", out_present, OUT_PRESENT[out_index]));
        end
        for (int i = 0; i < STREAMS; i++) begin
          if (out_value[i] !== OUT_VALUE[out_index][i]) begin
            report($sformatf("out_value[%0d] %h, expected %h", i, out_value[i],
                             OUT_VALUE[out_index][i]));
          end
        end
      end
      if (expect_out) begin
        out_index++;
      end

      // The floor of a cycle with an output is that output's offset, and it
      // never falls inside a tile.
      if (out_valid === 1'b1 && floor_offset !== {1'b0, out_offset}) begin
        report($sformatf("floor_offset %h with out_offset %h", floor_offset, out_offset));
      end
      if (cycle > 0 && !done_last && floor_offset < floor_last) begin
        report($sformatf("floor_offset fell from %h to %h", floor_last, floor_offset));
      end
      floor_last = floor_offset;
      done_last  = tile_done;

      expect_done = done_index < N_DONE && DONE_CYCLE[done_index] == cycle;
      if (tile_done !== expect_done) begin
        report($sformatf("tile_done %b, expected %b", tile_done, expect_done));
      end
      if (expect_done) begin
        if (tile_q !== DONE_TILE[done_index] + 1'b1) begin
          report($sformatf("tile %h after done, expected %h", tile_q, DONE_TILE[done_index] + 1'b1));
        end
        done_index++;
      end

      expect_drop = '0;
      while (drop_index < N_DROP && DROP_CYCLE[drop_index] == cycle) begin
        expect_drop[DROP_STREAM[drop_index]] = 1'b1;
        drop_index++;
      end
      if (stale_drop !== expect_drop) begin
        report($sformatf("stale_drop %b, expected %b", stale_drop, expect_drop));
      end
    end

    if (!rst && sum_valid === 1'b1) begin
      if (sum_index >= N_OUT) begin
        report("sum after the last output");
      end else begin
        if (sum_offset !== OUT_OFFSET[sum_index] || sum_value !== OUT_SUM[sum_index]) begin
          report($sformatf("sum %0d: offset %h value %h, expected %h %h", sum_index, sum_offset,
                           sum_value, OUT_OFFSET[sum_index], OUT_SUM[sum_index]));
        end
        sum_index++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    rst        = 1'b1;
    errors     = 0;
    out_index  = 0;
    done_index = 0;
    drop_index = 0;
    sum_index  = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    while (cycle <= END_CYCLE + 10 && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    #1;

    for (int i = 0; i < STREAMS; i++) begin
      if (consumed[i] != N_IN[i]) begin
        report($sformatf("stream %0d consumed %0d of %0d words", i, consumed[i], N_IN[i]));
      end
    end
    if (out_index != N_OUT || done_index != N_DONE || drop_index != N_DROP || sum_index != N_OUT) begin
      report($sformatf("events seen: outputs %0d/%0d, tiles %0d/%0d, drops %0d/%0d, sums %0d", out_index,
                       N_OUT, done_index, N_DONE, drop_index, N_DROP, sum_index));
    end

    if (errors == 0) begin
      $display("PASS merge_unit_tb %s: %0d outputs, %0d tiles, %0d drops in %0d cycles",
               `MERGE_CASE, N_OUT, N_DONE, N_DROP, END_CYCLE + 1);
      $finish;
    end else begin
      $display("FAIL merge_unit_tb %s: %0d errors", `MERGE_CASE, errors);
      $fatal(1);
    end
  end

endmodule
