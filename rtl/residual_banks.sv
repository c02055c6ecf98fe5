// =============================================================================
// residual_banks.sv - residual storage in two row banks
// =============================================================================

module residual_banks
  import are_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       read_enable,
  input  logic [BEAT_BITS-1:0]       read_beat,
  output logic [LANES*FP32_BITS-1:0] read_data,

  input  logic                       write_enable,
  input  logic [BEAT_BITS-1:0]       write_beat,
  input  logic [LANES*FP32_BITS-1:0] write_data,

  output logic                       ready
);

  localparam int COLUMNS = LANES / 2;

  // ---------------------------------------------------------------------------
  // Clearing after reset
  // ---------------------------------------------------------------------------
  // The clearing pass writes write_data as it stands, which the caller must
  // hold at zero from reset until ready. This keeps a mux off the wide macro
  // data inputs.
  logic [8:0] clear_address_q;
  logic       clearing;

  assign clearing = !clear_address_q[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address_q <= '0;
    end else if (clearing) begin
      clear_address_q <= clear_address_q + 9'd1;
    end
  end

  assign ready = !clearing;

  // ---------------------------------------------------------------------------
  // Row bank requests
  // ---------------------------------------------------------------------------
  // The pipeline never asks one row bank for a read and a write in the same
  // cycle, so the write takes the port without arbitration.
  logic [1:0] read_select;
  logic [1:0] write_select;
  logic       read_row_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_select[r]  = read_enable && (read_beat[0] == r[0]) && !clearing;
      write_select[r] = write_enable && (write_beat[0] == r[0]) && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_row_q <= read_beat[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [63:0] row_data [2][COLUMNS];

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic       macro_enable;
    logic       macro_write;
    logic [7:0] macro_address;

    assign macro_enable  = clearing || read_select[r] || write_select[r];
    assign macro_write   = clearing || write_select[r];
    assign macro_address = clearing ? clear_address_q[7:0]
                         : write_select[r] ? write_beat[BEAT_BITS-1:1]
                         : read_beat[BEAT_BITS-1:1];

    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (write_data[64*k +: 64]),
        .rdata (row_data[r][k])
      );
    end
  end

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      read_data[64*k +: 64] = row_data[read_row_q][k];
    end
  end

endmodule
