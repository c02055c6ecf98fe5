// =============================================================================
// engine_tb_pkg.sv - reference arithmetic and flit formats for the testbench
// =============================================================================

package engine_tb_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  localparam int TILE_ELEMENTS  = 16384;
  localparam int TILE_BEATS     = 512;
  localparam int SLICE_OFFSETS  = 4096;
  localparam int FLIT_MAX_PAIRS = 10;
  localparam int PAIR_LIMIT     = 63;
  localparam int TILE_MODULUS   = 1 << 18;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] REG_ID                = 32'h00;
  localparam logic [31:0] REG_CONTROL           = 32'h04;
  localparam logic [31:0] REG_TILE_START        = 32'h08;
  localparam logic [31:0] REG_THRESHOLD_INIT    = 32'h0C;
  localparam logic [31:0] REG_TARGET_COUNT      = 32'h10;
  localparam logic [31:0] REG_ESTIMATOR         = 32'h14;
  localparam logic [31:0] REG_PAIR_CAP          = 32'h18;
  localparam logic [31:0] REG_RANK              = 32'h1C;
  localparam logic [31:0] REG_STATUS            = 32'h40;
  localparam logic [31:0] REG_CURRENT_TILE      = 32'h44;
  localparam logic [31:0] REG_CURRENT_THRESHOLD = 32'h48;
  localparam logic [31:0] REG_PEER0_TILE        = 32'h4C;

  localparam logic [31:0] ENGINE_ID_VALUE = 32'h5343_0001;

  // ---------------------------------------------------------------------------
  // Engine configuration as the core uses it
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [17:0] tile_start;
    logic [14:0] threshold_init;
    logic [14:0] target_count;
    logic [2:0]  smooth_shift;
    logic [3:0]  lower_window;
    logic [7:0]  hist_base;
    logic [5:0]  pair_cap;
    logic [1:0]  rank_local;
    logic [1:0]  rank_peer0;
    logic [1:0]  rank_peer1;
    logic [1:0]  rank_peer2;
  } engine_config_t;

  function automatic engine_config_t reset_config();
    engine_config_t config_value;
    config_value.tile_start     = '0;
    config_value.threshold_init = 15'h3C00;
    config_value.target_count   = 15'd252;
    config_value.smooth_shift   = 3'd2;
    config_value.lower_window   = 4'd4;
    config_value.hist_base      = 8'h70;
    config_value.pair_cap       = 6'd63;
    config_value.rank_local     = 2'd0;
    config_value.rank_peer0     = 2'd1;
    config_value.rank_peer1     = 2'd2;
    config_value.rank_peer2     = 2'd3;
    return config_value;
  endfunction

  function automatic logic [31:0] estimator_word(engine_config_t config_value);
    return {8'h00, config_value.hist_base, 4'h0, config_value.lower_window,
            5'h00, config_value.smooth_shift};
  endfunction

  function automatic logic [31:0] rank_word(engine_config_t config_value);
    return {6'h00, config_value.rank_peer2, 6'h00, config_value.rank_peer1,
            6'h00, config_value.rank_peer0, 6'h00, config_value.rank_local};
  endfunction

  // Rank of stream 0 (local) to 3 (peer 2)
  function automatic int stream_rank(engine_config_t config_value, int stream);
    case (stream)
      0:       return int'(config_value.rank_local);
      1:       return int'(config_value.rank_peer0);
      2:       return int'(config_value.rank_peer1);
      default: return int'(config_value.rank_peer2);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------
  // The bench keeps its own generator, so a run repeats exactly whatever the
  // simulator does with its own seeds.
  function automatic logic [63:0] random_step(logic [63:0] state);
    /*verilator no_inline_task*/
    logic [63:0] next;
    next = state;
    if (next == 0) begin
      next = 64'h9E37_79B9_7F4A_7C15;
    end
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile numbers
  // ---------------------------------------------------------------------------
  function automatic logic [17:0] tile_add(logic [17:0] tile, int step);
    return 18'(int'(tile) + step);
  endfunction

  // Signed distance a - b modulo 2^18
  function automatic int tile_distance(logic [17:0] a, logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  // ---------------------------------------------------------------------------
  // Element positions
  // ---------------------------------------------------------------------------
  function automatic int element_of(int slice, int offset);
    return ((offset >> 3) << 5) | (slice << 3) | (offset & 7);
  endfunction

  function automatic int slice_of(int element);
    return (element >> 3) & 3;
  endfunction

  function automatic int offset_of(int element);
    return ((element >> 5) << 3) | (element & 7);
  endfunction

  function automatic logic [47:0] make_pair(logic [17:0] tile, int element, logic [15:0] value);
    return {tile, 14'(element), value};
  endfunction

  // ---------------------------------------------------------------------------
  // Floating point
  // ---------------------------------------------------------------------------
  function automatic logic fp32_is_nan(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 0);
  endfunction

  function automatic logic [31:0] bf16_to_fp32(logic [15:0] value);
    if ((value[14:7] == 8'h00) && (value[6:0] != 0)) begin
      return {value[15], 31'h0};
    end
    return {value, 16'h0000};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic [16:0] rounded;
    if (fp32_is_nan(value)) begin
      return BF16_QNAN;
    end
    rounded = {1'b0, value[31:16]};
    if (value[15] && ((value[14:0] != 0) || value[16])) begin
      rounded = rounded + 17'd1;
    end
    return rounded[15:0];
  endfunction

  // IEEE binary32 addition, round to nearest even, subnormal inputs and
  // results flushed to a zero of their own sign, one quiet NaN.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic        sign_a;
    logic        sign_b;
    logic [7:0]  exp_a;
    logic [7:0]  exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic        zero_a;
    logic        zero_b;
    logic [31:0] swap;
    logic [63:0] aligned_a;
    logic [63:0] aligned_b;
    logic [63:0] total;
    logic        sticky;
    int          shift;
    int          top;
    int          exponent;
    logic [24:0] mantissa;
    logic        guard;
    logic        rest;
    logic [63:0] below;

    sign_a = a[31];
    sign_b = b[31];
    exp_a  = a[30:23];
    exp_b  = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // NaN and infinity
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QNAN;
    end
    if ((exp_a == 8'hFF) && (exp_b == 8'hFF)) begin
      if (sign_a != sign_b) begin
        return FP32_QNAN;
      end
      return a;
    end
    if (exp_a == 8'hFF) begin
      return a;
    end
    if (exp_b == 8'hFF) begin
      return b;
    end

    // Zeros, subnormals included
    zero_a = (exp_a == 8'h00);
    zero_b = (exp_b == 8'h00);
    if (zero_a && zero_b) begin
      return {sign_a & sign_b, 31'h0};
    end
    if (zero_a) begin
      return b;
    end
    if (zero_b) begin
      return a;
    end

    // Larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap   = a;
      a      = b;
      b      = swap;
      sign_a = a[31];
      sign_b = b[31];
      exp_a  = a[30:23];
      exp_b  = b[30:23];
      frac_a = a[22:0];
      frac_b = b[22:0];
    end

    // Align with 33 extra bits, the lowest one sticky
    aligned_a = {7'h00, 1'b1, frac_a, 33'h0};
    aligned_b = {7'h00, 1'b1, frac_b, 33'h0};
    shift     = int'(exp_a) - int'(exp_b);
    if (shift >= 58) begin
      sticky    = 1'b1;
      aligned_b = '0;
    end else begin
      below     = aligned_b & ((64'd1 << shift) - 64'd1);
      sticky    = (below != 0);
      aligned_b = aligned_b >> shift;
    end
    aligned_b[0] = aligned_b[0] | sticky;

    if (sign_a == sign_b) begin
      total = aligned_a + aligned_b;
    end else begin
      total = aligned_a - aligned_b;
    end
    if (total == 0) begin
      return 32'h0000_0000;
    end

    // Normalize
    top = 63;
    while (!total[top]) begin
      top = top - 1;
    end
    exponent = top + int'(exp_a) - 56;

    // Round to 24 bits
    if (top >= 24) begin
      mantissa = 25'(total >> (top - 23));
      guard    = total[top - 24];
      below    = total & ((64'd1 << (top - 24)) - 64'd1);
      rest     = (below != 0);
      if (guard && (rest || mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = 25'(total << (23 - top));
    end

    if (exponent >= 255) begin
      return {sign_a, 8'hFF, 23'h0};
    end
    if (exponent <= 0) begin
      return {sign_a, 31'h0};
    end
    return {sign_a, 8'(exponent), mantissa[22:0]};
  endfunction

  // x (+) y with either side possibly absent
  function automatic logic [31:0] fp32_add_present(logic present_a, logic [31:0] a,
                                                   logic present_b, logic [31:0] b);
    if (!present_a) begin
      return b;
    end
    if (!present_b) begin
      return a;
    end
    return fp32_add(a, b);
  endfunction

  // ---------------------------------------------------------------------------
  // Selection and histogram
  // ---------------------------------------------------------------------------
  function automatic logic is_selected(logic [31:0] sum, logic [14:0] threshold);
    return sum[30:0] >= {threshold, 16'h0000};
  endfunction

  function automatic int bucket_of(logic [31:0] sum, logic [7:0] hist_base);
    int bucket;
    bucket = int'(sum[30:23]) - int'(hist_base);
    if (bucket < 0) begin
      return 0;
    end
    if (bucket > 31) begin
      return 31;
    end
    return bucket;
  endfunction

  // ---------------------------------------------------------------------------
  // Threshold estimator
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [14:0] current;
    logic [3:0]  low_run;
  } estimator_state_t;

  function automatic logic [14:0] estimator_candidate(int histogram [32],
                                                      engine_config_t config_value);
    int tail;
    int candidate_bucket;
    int level;
    tail             = 0;
    candidate_bucket = 0;
    for (int bucket = 31; bucket >= 0; bucket--) begin
      tail = tail + histogram[bucket];
      if (tail >= int'(config_value.target_count)) begin
        candidate_bucket = bucket;
        break;
      end
    end
    level = int'(config_value.hist_base) + candidate_bucket;
    if (level > 254) begin
      level = 254;
    end
    return 15'(level << 7);
  endfunction

  function automatic estimator_state_t estimator_update(estimator_state_t state,
                                                       int histogram [32],
                                                       engine_config_t config_value);
    int difference;
    int step;
    estimator_state_t next;
    next       = state;
    difference = int'(estimator_candidate(histogram, config_value)) - int'(state.current);
    step       = difference >>> config_value.smooth_shift;
    if (difference >= 0) begin
      next.current = 15'(int'(state.current) + step);
      next.low_run = 4'd0;
    end else begin
      if (state.low_run != 4'd15) begin
        next.low_run = state.low_run + 4'd1;
      end
      if (next.low_run >= config_value.lower_window) begin
        next.current = 15'(int'(state.current) + step);
      end
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Flits
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] flit_header(int count, logic [17:0] tile, logic [3:0] end_flags);
    return {6'h00, end_flags, tile, 4'(count)};
  endfunction

  function automatic int flit_count(logic [511:0] flit);
    return int'(flit[483:480]);
  endfunction

  function automatic logic [17:0] flit_tile(logic [511:0] flit);
    return flit[501:484];
  endfunction

  function automatic logic [3:0] flit_end_flags(logic [511:0] flit);
    return flit[505:502];
  endfunction

  function automatic logic [47:0] flit_pair(logic [511:0] flit, int slot);
    return flit[48*slot +: 48];
  endfunction

endpackage
