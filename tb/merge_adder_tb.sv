// =============================================================================
// merge_adder_tb.sv - merge adder tree against the model's sums
// =============================================================================

`ifndef MERGE_CASE
`define MERGE_CASE "merge_random.svh"
`endif

module merge_adder_tb;
  import are_pkg::*;

  `include `MERGE_CASE

  localparam int LATENCY = 8;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                                 in_valid;
  logic [OFFSET_BITS-1:0]               in_offset;
  logic [STREAMS-1:0]                   in_present;
  logic [STREAMS-1:0][BF16_BITS-1:0]    in_value;
  logic                                 sum_valid;
  logic [OFFSET_BITS-1:0]               sum_offset;
  logic [FP32_BITS-1:0]                 sum_value;

  merge_adder u_merge_adder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .config_rank  (RANK),
    .in_valid     (in_valid),
    .in_offset    (in_offset),
    .in_tile      (1'b0),
    .in_present   (in_present),
    .in_value     (in_value),
    .sum_valid    (sum_valid),
    .sum_offset   (sum_offset),
    .sum_value    (sum_value),
    // verilator lint_off PINCONNECTEMPTY
    .sum_tile     (),
    .busy         (),
    .oldest_valid (),
    .oldest_tile  (),
    .oldest_group ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // ---------------------------------------------------------------------------
  // Stimulus in the model's output cycles
  // ---------------------------------------------------------------------------

  int cycle;
  int in_index;
  int sum_index;
  int errors;

  always_comb begin
    in_valid   = 1'b0;
    in_offset  = '0;
    in_present = '0;
    in_value   = '0;
    if (!rst && in_index < N_OUT && OUT_CYCLE[in_index] == cycle) begin
      in_valid   = 1'b1;
      in_offset  = OUT_OFFSET[in_index];
      in_present = OUT_PRESENT[in_index];
      for (int i = 0; i < STREAMS; i++) begin
        in_value[i] = OUT_VALUE[in_index][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle    <= 0;
      in_index <= 0;
    end else begin
      cycle    <= cycle + 1;
      in_index <= in_index + (in_valid ? 1 : 0);
    end
  end

  initial forever begin
    @(negedge clk);
    if (!rst && sum_valid === 1'b1) begin
      if (sum_index >= N_OUT) begin
        errors++;
        $display("merge_adder_tb: cycle %0d: sum after the last output", cycle);
      end else begin
        if (sum_offset !== OUT_OFFSET[sum_index] || sum_value !== OUT_SUM[sum_index]) begin
          errors++;
          if (errors <= 20) begin
            $display("merge_adder_tb: sum %0d: offset %h value %h, expected %h %h", sum_index,
                     sum_offset, sum_value, OUT_OFFSET[sum_index], OUT_SUM[sum_index]);
          end
        end
        sum_index++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    rst       = 1'b1;
    errors    = 0;
    sum_index = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    while (cycle <= END_CYCLE + LATENCY + 2) begin
      @(posedge clk);
    end
    #1;

    if (sum_index != N_OUT) begin
      errors++;
      $display("merge_adder_tb: %0d sums of %0d", sum_index, N_OUT);
    end

    if (errors == 0) begin
      $display("PASS merge_adder_tb %s: %0d sums", `MERGE_CASE, N_OUT);
      $finish;
    end else begin
      $display("FAIL merge_adder_tb %s: %0d errors", `MERGE_CASE, errors);
      $fatal(1);
    end
  end

endmodule
