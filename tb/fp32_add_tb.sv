// =============================================================================
// fp32_add_tb.sv - fp32_add against an exact integer reference
// =============================================================================

module fp32_add_tb;

  localparam int RANDOM_OPERATIONS = 400000;

  logic        clk = 1'b0;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  fp32_add dut (
    .clk    (clk),
    .enable (enable),
    .a      (a),
    .b      (b),
    .sum    (sum)
  );

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Reference: exact sum in units of 2^-149, then one rounding
  // ---------------------------------------------------------------------------
  typedef logic signed [299:0] wide_t;

  int tie_count;
  int tiny_count;
  int overflow_count;
  int cancel_count;
  int nan_count;

  function automatic wide_t scaled(logic [31:0] value);
    wide_t magnitude;

    magnitude = '0;
    if (value[30:23] != 8'h00) begin
      magnitude = wide_t'({1'b1, value[22:0]}) <<< (value[30:23] - 1);
    end
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] reference_add(logic [31:0] x, logic [31:0] y);
    logic  x_nan;
    logic  y_nan;
    logic  x_inf;
    logic  y_inf;
    wide_t total;
    wide_t magnitude;
    wide_t remainder;
    wide_t half;
    logic  sign;
    int    top;
    int    drop;
    int    exponent;
    logic [24:0] quotient;

    if (x[30:23] == 8'h00) begin
      x[30:0] = '0;
    end
    if (y[30:23] == 8'h00) begin
      y[30:0] = '0;
    end
    x_nan = (x[30:23] == 8'hFF) && (x[22:0] != '0);
    y_nan = (y[30:23] == 8'hFF) && (y[22:0] != '0);
    x_inf = x[30:0] == 31'h7F80_0000;
    y_inf = y[30:0] == 31'h7F80_0000;

    if (x_nan || y_nan) begin
      nan_count++;
      return 32'h7FC0_0000;
    end
    if (x_inf && y_inf) begin
      return (x == y) ? x : 32'h7FC0_0000;
    end
    if (x_inf) begin
      return x;
    end
    if (y_inf) begin
      return y;
    end

    total = scaled(x) + scaled(y);
    if (total == 0) begin
      cancel_count++;
      return (x[31] && y[31]) ? 32'h8000_0000 : 32'h0000_0000;
    end

    sign      = total < 0;
    magnitude = sign ? -total : total;
    top = 0;
    for (int i = 0; i < 300; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end

    // Below 2^-126 the exact sum needs no rounding
    if (top < 23) begin
      tiny_count++;
      return {sign, 31'h0};
    end

    drop     = top - 23;
    quotient = 25'(magnitude >> drop);
    if (drop > 0) begin
      remainder = magnitude & ((wide_t'(1) <<< drop) - 1);
      half      = wide_t'(1) <<< (drop - 1);
      if (remainder == half) begin
        tie_count++;
      end
      if ((remainder > half) || ((remainder == half) && quotient[0])) begin
        quotient = quotient + 1;
      end
      if (quotient[24]) begin
        quotient = quotient >> 1;
        drop     = drop + 1;
      end
    end

    exponent = drop + 1;
    if (exponent >= 255) begin
      overflow_count++;
      return {sign, 8'hFF, 23'h0};
    end
    return {sign, 8'(exponent), quotient[22:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Operand sources
  // ---------------------------------------------------------------------------
  logic [31:0] corner_values [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
    32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h7F7F_FFFF,
    32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000,
    32'hFF80_0001, 32'h3F80_0000, 32'hBF80_0000, 32'h3F7F_FFFF
  };

  function automatic logic [31:0] random_operand(int kind, logic [31:0] other);
    logic [31:0] value;
    int          exponent;

    value = $urandom();
    case (kind)
      0: begin
      end
      1: begin
        value = corner_values[$urandom_range(0, 15)];
      end
      2: begin
        // Close exponent, random sign: cancellation and carries
        exponent = int'(other[30:23]) + $urandom_range(0, 6) - 3;
        if (exponent < 0) exponent = 0;
        if (exponent > 255) exponent = 255;
        value[30:23] = 8'(exponent);
      end
      3: begin
        // Power of two 24 or 25 places down: a tie or just past it
        exponent = int'(other[30:23]) - $urandom_range(23, 26);
        if (exponent < 1) exponent = 1;
        value[30:23] = 8'(exponent);
        value[22:0]  = ($urandom_range(0, 3) == 0) ? 23'(1) : 23'h0;
      end
      4: begin
        // Same magnitude, maybe opposite sign
        value     = other;
        value[31] = 1'($urandom());
        if ($urandom_range(0, 1) == 1) begin
          value[2:0] = 3'($urandom());
        end
      end
      5: begin
        // Near the bottom of the normal range
        value[30:23] = 8'($urandom_range(0, 3));
      end
      default: begin
        // Near the top of the normal range
        value[30:23] = 8'($urandom_range(250, 255));
      end
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and check, with random enable gaps
  // ---------------------------------------------------------------------------
  logic [95:0] stage_expected [3];
  logic        stage_valid [3];
  int          checked;
  int          errors;

  initial begin
    enable = 1'b0;
    a      = '0;
    b      = '0;
    checked        = 0;
    errors         = 0;
    tie_count      = 0;
    tiny_count     = 0;
    overflow_count = 0;
    cancel_count   = 0;
    nan_count      = 0;
    for (int i = 0; i < 3; i++) begin
      stage_valid[i] = 1'b0;
    end

    for (int n = 0; n < RANDOM_OPERATIONS + 4; n++) begin
      @(negedge clk);
      if (stage_valid[2] && enable) begin
        checked++;
        if (sum !== stage_expected[2][31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %08h + %08h: got %08h expected %08h", stage_expected[2][95:64],
                     stage_expected[2][63:32], sum, stage_expected[2][31:0]);
          end
        end
      end

      enable = ($urandom_range(0, 7) != 0);
      if (n < 16 * 16) begin
        a = corner_values[n / 16];
        b = corner_values[n % 16];
      end else begin
        a = random_operand($urandom_range(0, 6), 32'($urandom()));
        b = random_operand($urandom_range(0, 6), a);
        if ($urandom_range(0, 1) == 1) begin
          {a, b} = {b, a};
        end
      end

      @(posedge clk);
      if (enable) begin
        stage_expected[2] = stage_expected[1];
        stage_valid[2]    = stage_valid[1];
        stage_expected[1] = stage_expected[0];
        stage_valid[1]    = stage_valid[0];
        stage_expected[0] = {a, b, reference_add(a, b)};
        stage_valid[0]    = 1'b1;
      end
    end

    $display("fp32_add: %0d sums checked, %0d mismatches", checked, errors);
    $display("fp32_add: %0d ties, %0d flushed tiny sums, %0d overflows, %0d exact zeros, %0d NaN inputs",
             tie_count, tiny_count, overflow_count, cancel_count, nan_count);
    if (errors != 0) begin
      $error("fp32_add mismatches");
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
