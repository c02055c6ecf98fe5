// =============================================================================
// magnitude_histogram.sv - per-tile exponent bucket counts
// =============================================================================

module magnitude_histogram
  import are_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         count_enable,
  input  logic [LANES*BUCKET_BITS-1:0] buckets,
  input  logic                         last,

  output logic                         histogram_valid,
  output logic [COUNT_BITS-1:0]        histogram_count,
  output logic                         histogram_last
);

  // ---------------------------------------------------------------------------
  // Increments of one beat
  // ---------------------------------------------------------------------------
  logic [3:0] increment [BUCKETS];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      increment[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        increment[b] = increment[b] + 4'(buckets[BUCKET_BITS*l +: BUCKET_BITS] == BUCKET_BITS'(b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------------------
  // One bank counts the current tile while the other is read out and cleared
  // word by word, so no clearing pass is needed at the tile boundary.
  logic                   counting_bank_q;
  logic                   streaming_q;
  logic [BUCKET_BITS-1:0] stream_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting_bank_q <= 1'b0;
      streaming_q     <= 1'b0;
      stream_index_q  <= '0;
    end else begin
      if (count_enable && last) begin
        counting_bank_q <= !counting_bank_q;
        streaming_q     <= 1'b1;
        stream_index_q  <= '0;
      end else if (streaming_q) begin
        stream_index_q <= stream_index_q + 1'b1;
        if (stream_index_q == BUCKET_BITS'(BUCKETS - 1)) begin
          streaming_q <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count banks
  // ---------------------------------------------------------------------------
  logic [1:0]            bank_enable;
  logic [1:0]            bank_clk;
  logic [COUNT_BITS-1:0] bank_word [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic                  counting;
    logic                  streaming;
    logic [COUNT_BITS-1:0] count_q [BUCKETS];

    assign counting       = count_enable && (counting_bank_q == k[0]);
    assign streaming      = streaming_q && (counting_bank_q != k[0]);
    assign bank_enable[k] = counting || streaming || rst;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[k])
    );

    for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
      always_ff @(posedge bank_clk[k]) begin
        if (rst) begin
          count_q[b] <= '0;
        end else if (counting) begin
          count_q[b] <= count_q[b] + COUNT_BITS'(increment[b]);
        end else if (streaming && (stream_index_q == BUCKET_BITS'(b))) begin
          count_q[b] <= '0;
        end
      end
    end

    assign bank_word[k] = count_q[stream_index_q];
  end

  // ---------------------------------------------------------------------------
  // Read-out
  // ---------------------------------------------------------------------------
  assign histogram_valid = streaming_q;
  assign histogram_count = bank_word[!counting_bank_q];
  assign histogram_last  = streaming_q && (stream_index_q == BUCKET_BITS'(BUCKETS - 1));

endmodule
