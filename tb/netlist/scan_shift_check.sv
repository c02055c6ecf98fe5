// =============================================================================
// scan_shift_check.sv - drive and compare scan chains of one clock
// =============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int TOTAL_CHAINS             = 1,
  parameter int LENGTH [TOTAL_CHAINS]    = '{default: 1},
  parameter bit INVERTED [TOTAL_CHAINS]  = '{default: 1'b0},
  parameter int FIRST_CHAIN              = 0,
  parameter int CHAINS                   = TOTAL_CHAINS,
  parameter int COMPARED_BITS            = 256
) (
  input  logic              clk,
  input  logic              start,
  input  int unsigned       seed,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  int unsigned source_state [CHAINS];
  int unsigned expect_state [CHAINS];
  int          compared [CHAINS];
  int          shifts;
  logic        running;

  function automatic int unsigned next_state(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    scan_in = '0;
    done    = 1'b0;
    errors  = 0;
    running = 1'b0;
    shifts  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
    end
  end

  // Pattern seeds
  always @(posedge start) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      source_state[chain] = next_state(seed * 32'd2654435761 + 32'(FIRST_CHAIN + chain) * 32'd40503 + 32'd1);
      expect_state[chain] = source_state[chain];
    end
  end

  always @(posedge clk) begin
    if (running) begin
      shifts <= shifts + 1;
    end
  end

  // A bit driven before shift n leaves scan_out after shift n + LENGTH - 1,
  // so it is compared at the falling edge that follows
  always @(negedge clk) begin
    if (start && !done) begin
      if (running) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shifts >= LENGTH[FIRST_CHAIN + chain] && compared[chain] < COMPARED_BITS) begin
            if (scan_out[chain] !== (expect_state[chain][0] ^ INVERTED[FIRST_CHAIN + chain])) begin
              errors = errors + 1;
              if (errors <= 10) begin
                $error("chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d of the pattern)",
                       FIRST_CHAIN + chain, scan_out[chain], shifts,
                       expect_state[chain][0] ^ INVERTED[FIRST_CHAIN + chain], compared[chain]);
              end
            end
            expect_state[chain] = next_state(expect_state[chain]);
            compared[chain] = compared[chain] + 1;
          end
        end
      end

      running = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] <= source_state[chain][0];
        source_state[chain] = next_state(source_state[chain]);
      end

      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[chain] < COMPARED_BITS) begin
          done = 1'b0;
        end
      end
    end
  end

endmodule
