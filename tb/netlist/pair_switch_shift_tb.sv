// =============================================================================
// pair_switch_shift_tb.sv - scan shift through the pair switch netlist
// =============================================================================

`timescale 1ns/1ps

module pair_switch_shift_tb;
  import are_pkg::*;

  `include "scan_chains.svh"

  localparam realtime PERIOD       = 10ns;
  localparam int      RESET_CYCLES = 16;

  `include "pair_switch_ports.svh"

  pair_switch dut (.*);

  // Shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Functional inputs held idle
  initial begin
    config_clear_status = 1'b0;
    {peer0_valid, peer0_last, peer0_data} = '0;
    {peer1_valid, peer1_last, peer1_data} = '0;
    {peer2_valid, peer2_last, peer2_data} = '0;
    egress_credit = 1'b0;
    {slice0_local_valid, slice0_local_data, slice0_peer_credit} = '0;
    {slice1_local_valid, slice1_local_data, slice1_peer_credit} = '0;
    {slice2_local_valid, slice2_local_data, slice2_peer_credit} = '0;
    {slice3_local_valid, slice3_local_data, slice3_peer_credit} = '0;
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
