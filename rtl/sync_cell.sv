// =============================================================================
// sync_cell.sv - two-flop synchronizer for one bit
// =============================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
