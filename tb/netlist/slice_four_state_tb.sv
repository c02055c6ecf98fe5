// =============================================================================
// slice_four_state_tb.sv - slice netlist from X through reset
// =============================================================================

`timescale 1ns/1ps

module slice_four_state_tb;
  import are_pkg::*;

  localparam realtime PERIOD       = 0.64ns;
  localparam int      CHECK_CYCLES = 600;

  `include "slice_ports.svh"

  slice dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Data inputs stay unknown while their valid is low
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    config_pair_cap     = PAIR_CAP_RESET;
    config_hist_base    = HIST_BASE_RESET;
    config_rank         = RANK_RESET;
    config_tile_start   = '0;
    config_tile_load    = 1'b0;
    config_clear_status = 1'b0;
    config_credit_floor = 3'd2;
    ingress_valid        = 1'b0;
    ingress_last         = 1'b0;
    ingress_data         = 'x;
    threshold_value      = 'x;
    dense_credit         = 1'b0;
    egress_credit_return = 1'b0;
    peer_pair_valid      = '0;
    peer_pair_data       = 'x;
  end

  // Control and status outputs
  int errors = 0;
  int ready_cycle = -1;

  task automatic check_known(input int cycle);
    if ($isunknown({status_ready, status_stale_drop, status_merge_tile, ingress_credit, histogram_valid,
                    histogram_last, dense_valid, dense_last, local_pair_valid, peer_pair_credit})) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d after reset: unknown control output: status_ready %b stale_drop %b merge_tile %h ingress_credit %b histogram_valid %b histogram_last %b dense_valid %b dense_last %b local_pair_valid %b peer_pair_credit %b",
               cycle, status_ready, status_stale_drop, status_merge_tile, ingress_credit,
               histogram_valid, histogram_last, dense_valid, dense_last, local_pair_valid,
               peer_pair_credit);
      end
    end
    if (histogram_valid === 1'b1 && $isunknown(histogram_count)) begin
      errors++;
      $error("cycle %0d after reset: histogram_count unknown while valid", cycle);
    end
    if (dense_valid === 1'b1 && $isunknown(dense_data)) begin
      errors++;
      $error("cycle %0d after reset: dense_data unknown while valid", cycle);
    end
    if (local_pair_valid === 1'b1 && $isunknown(local_pair_data)) begin
      errors++;
      $error("cycle %0d after reset: local_pair_data unknown while valid", cycle);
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
      if (ready_cycle < 0 && status_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    $display("status_ready rose %0d cycles after reset", ready_cycle);
    if (errors != 0) begin
      $error("four-state: %0d cycles with unknown outputs", errors);
    end else begin
      $display("four-state: PASS, no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
