// =============================================================================
// pair_switch_four_state_tb.sv - pair switch netlist from X through reset
// =============================================================================

`timescale 1ns/1ps

module pair_switch_four_state_tb;
  import are_pkg::*;

  localparam realtime PERIOD       = 0.64ns;
  localparam int      CHECK_CYCLES = 600;

  `include "pair_switch_ports.svh"

  pair_switch dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Data inputs stay unknown while their valid is low
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    config_clear_status = 1'b0;
    {peer0_valid, peer1_valid, peer2_valid} = '0;
    {peer0_last, peer1_last, peer2_last}    = 'x;
    {peer0_data, peer1_data, peer2_data}    = 'x;
    egress_credit = 1'b0;
    {slice0_local_valid, slice1_local_valid, slice2_local_valid, slice3_local_valid} = '0;
    {slice0_local_data, slice1_local_data, slice2_local_data, slice3_local_data}     = 'x;
    {slice0_peer_credit, slice1_peer_credit, slice2_peer_credit, slice3_peer_credit} = '0;
  end

  // Control and status outputs
  int errors = 0;

  task automatic check_known(input int cycle);
    if ($isunknown({status_peer_seen, status_peer_tile, peer0_credit, peer1_credit, peer2_credit,
                    egress_valid, egress_last, slice0_egress_credit, slice1_egress_credit,
                    slice2_egress_credit, slice3_egress_credit, slice0_peer_valid, slice1_peer_valid,
                    slice2_peer_valid, slice3_peer_valid})) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d after reset: unknown control output: status_peer_seen %b status_peer_tile %h peer credits %b%b%b egress_valid %b egress_last %b slice egress credits %b%b%b%b slice peer valids %b %b %b %b",
               cycle, status_peer_seen, status_peer_tile, peer0_credit, peer1_credit, peer2_credit,
               egress_valid, egress_last, slice0_egress_credit, slice1_egress_credit,
               slice2_egress_credit, slice3_egress_credit, slice0_peer_valid, slice1_peer_valid,
               slice2_peer_valid, slice3_peer_valid);
      end
    end
    if (egress_valid === 1'b1 && $isunknown(egress_data)) begin
      errors++;
      $error("cycle %0d after reset: egress_data unknown while valid", cycle);
    end
  endtask

  int reset_cycles = 16;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    rst <= 1'b0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known(cycle);
    end
    if (errors != 0) begin
      $error("four-state: %0d cycles with unknown outputs", errors);
    end else begin
      $display("four-state: PASS, no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
