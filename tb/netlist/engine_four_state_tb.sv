// =============================================================================
// engine_four_state_tb.sv - engine netlist from X through both resets
// =============================================================================

`timescale 1ns/1ps

module engine_four_state_tb;
  import are_pkg::*;

  localparam realtime CLK_PERIOD    = 0.64ns;
  localparam realtime HCLK_PERIOD   = 2.0ns;
  localparam int      CORE_CHECKS   = 800;
  localparam int      FABRIC_CHECKS = 300;

  `include "engine_ports.svh"

  engine dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.37ns);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Data inputs stay unknown while their valid is low, and the AHB-Lite
  // master keeps htrans IDLE
  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    {host_tvalid, host_tlast} = '0;
    host_tdata = 'x;
    dense_tready = 1'b1;
    {peer0_tvalid, peer1_tvalid, peer2_tvalid} = '0;
    {peer0_tlast, peer1_tlast, peer2_tlast}    = 'x;
    {peer0_tdata, peer1_tdata, peer2_tdata}    = 'x;
    egress_tready = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_haddr  = 'x;
    ahb_hwdata = 'x;
  end

  int core_reset_cycles = 16;
  int fabric_reset_cycles = 8;
  int   errors = 0;
  logic core_done = 1'b0;
  logic fabric_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $error("%s", message);
    end
  endtask

  // Core domain
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < CORE_CHECKS; cycle++) begin
      @(negedge clk);
      if ($isunknown({host_tready, dense_tvalid, dense_tlast, peer0_tready, peer1_tready,
                      peer2_tready, egress_tvalid, egress_tlast})) begin
        fail($sformatf("clk cycle %0d after reset: unknown control output: host_tready %b dense_tvalid %b dense_tlast %b peer_tready %b%b%b egress_tvalid %b egress_tlast %b",
                       cycle, host_tready, dense_tvalid, dense_tlast, peer0_tready, peer1_tready,
                       peer2_tready, egress_tvalid, egress_tlast));
      end
      if (dense_tvalid === 1'b1 && $isunknown(dense_tdata)) begin
        fail($sformatf("clk cycle %0d after reset: dense_tdata unknown while valid", cycle));
      end
      if (egress_tvalid === 1'b1 && $isunknown(egress_tdata)) begin
        fail($sformatf("clk cycle %0d after reset: egress_tdata unknown while valid", cycle));
      end
    end
    core_done = 1'b1;
  end

  // Fabric domain
  initial begin
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    hresetn = 1'b0;
    repeat (fabric_reset_cycles) @(posedge hclk);
    hresetn <= 1'b1;
    for (int cycle = 0; cycle < FABRIC_CHECKS; cycle++) begin
      @(negedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("hclk cycle %0d after reset: unknown AHB-Lite output: hreadyout %b hresp %b",
                       cycle, ahb_hreadyout, ahb_hresp));
      end
    end
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    if (errors != 0) begin
      $error("four-state: %0d checks found unknown outputs", errors);
    end else begin
      $display("four-state: PASS, no control output unknown after either reset");
    end
    $finish;
  end

endmodule
