// =============================================================================
// slice_shift_tb.sv - scan shift through the slice netlist
// =============================================================================

`timescale 1ns/1ps

module slice_shift_tb;
  import are_pkg::*;

  `include "scan_chains.svh"

  localparam realtime PERIOD       = 10ns;
  localparam int      RESET_CYCLES = 16;

  `include "slice_ports.svh"

  slice dut (.*);

  // Shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Functional inputs held idle
  initial begin
    {config_tile_load, config_clear_status, config_credit_floor} = '0;
    {config_pair_cap, config_hist_base, config_rank, config_tile_start} = '0;
    {ingress_valid, ingress_data, ingress_last, threshold_value} = '0;
    {dense_credit, egress_credit_return, peer_pair_valid, peer_pair_data} = '0;
  end

  // Chains
  logic        start;
  logic        done;
  int          errors;
  int unsigned seed;

  scan_shift_check #(
    .TOTAL_CHAINS (SCAN_CHAINS),
    .LENGTH       (SCAN_LENGTH),
    .INVERTED     (SCAN_INVERTED)
  ) u_check (
    .clk      (clk),
    .start    (start),
    .seed     (seed),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    start   = 1'b0;
    scan_en = 1'b1;
    rst     = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst   <= 1'b0;
    start <= 1'b1;
    wait (done);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTED[chain] ? "inverted" : "true");
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
    end else begin
      $display("scan shift: PASS, every chain shifted the pattern after its length");
    end
    $finish;
  end

endmodule
