// =============================================================================
// engine_shift_tb.sv - scan shift through the engine netlist
// =============================================================================

`timescale 1ns/1ps

module engine_shift_tb;
  import are_pkg::*;

  `include "scan_chains.svh"

  localparam realtime PERIOD       = 10ns;
  localparam realtime HCLK_OFFSET  = 3ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      CORE_CHAINS  = ENGINE_CHAINS - 1;

  `include "engine_ports.svh"

  engine dut (.*);

  // Shift clocks, both at the shift period
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // Functional inputs held idle
  initial begin
    {host_tvalid, host_tlast, host_tdata} = '0;
    dense_tready = 1'b0;
    {peer0_tvalid, peer0_tlast, peer0_tdata} = '0;
    {peer1_tvalid, peer1_tlast, peer1_tdata} = '0;
    {peer2_tvalid, peer2_tlast, peer2_tdata} = '0;
    egress_tready = 1'b0;
    {ahb_hsel, ahb_hwrite, ahb_htrans, ahb_hsize, ahb_haddr, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
  end

  // Chains 0 to 7 on clk, chain 8 on hclk
  logic        start;
  logic        core_done;
  logic        fabric_done;
  int          core_errors;
  int          fabric_errors;
  int unsigned seed;

  scan_shift_check #(
    .TOTAL_CHAINS (SCAN_CHAINS),
    .LENGTH       (SCAN_LENGTH),
    .INVERTED     (SCAN_INVERTED),
    .CHAINS       (CORE_CHAINS)
  ) u_core_check (
    .clk      (clk),
    .start    (start),
    .seed     (seed),
    .scan_in  (scan_in[CORE_CHAINS-1:0]),
    .scan_out (scan_out[CORE_CHAINS-1:0]),
    .done     (core_done),
    .errors   (core_errors)
  );

  scan_shift_check #(
    .TOTAL_CHAINS (SCAN_CHAINS),
    .LENGTH       (SCAN_LENGTH),
    .INVERTED     (SCAN_INVERTED),
    .FIRST_CHAIN  (CORE_CHAINS),
    .CHAINS       (1)
  ) u_fabric_check (
    .clk      (hclk),
    .start    (start),
    .seed     (seed),
    .scan_in  (scan_in[CORE_CHAINS]),
    .scan_out (scan_out[CORE_CHAINS]),
    .done     (fabric_done),
    .errors   (fabric_errors)
  );

  // test_mode hands both port resets straight to the flops, so the resets
  // are pulsed once and then held off for the shift
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    start     = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n   <= 1'b1;
    hresetn <= 1'b1;
    start   <= 1'b1;
    wait (core_done && fabric_done);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTED[chain] ? "inverted" : "true");
    end
    if (core_errors + fabric_errors != 0) begin
      $error("scan shift: %0d mismatches", core_errors + fabric_errors);
    end else begin
      $display("scan shift: PASS, every chain shifted the pattern after its length");
    end
    $finish;
  end

endmodule
