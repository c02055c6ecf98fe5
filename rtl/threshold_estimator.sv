// =============================================================================
// threshold_estimator.sv - tile threshold from the slice histograms
// =============================================================================

module threshold_estimator
  import are_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           restart,
  input  logic [THRESHOLD_BITS-1:0]      threshold_init,
  input  logic [TOTAL_BITS-1:0]          target_count,
  input  logic [2:0]                     smooth_shift,
  input  logic [3:0]                     lower_window,
  input  logic [7:0]                     hist_base,

  input  logic [SLICES-1:0]              histogram_valid,
  input  logic [SLICES*COUNT_BITS-1:0]   histogram_count,
  input  logic [SLICES-1:0]              histogram_last,

  output logic                           threshold_valid,
  output logic [THRESHOLD_BITS-1:0]      threshold_value,
  input  logic                           threshold_pop,

  output logic [THRESHOLD_BITS-1:0]      current_threshold
);

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]            valid_q;
  logic [SLICES*COUNT_BITS-1:0] count_q;
  logic [SLICES-1:0]            last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= histogram_valid;
      last_q  <= histogram_last & histogram_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_q <= histogram_count;
  end

  // ---------------------------------------------------------------------------
  // Scan control
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    TOTAL,
    REMAIN,
    SCAN
  } scan_state_t;

  scan_state_t            state_q;
  logic [BUCKET_BITS-1:0] bucket_q;
  logic                   scan_shift;
  logic [SLICES-1:0]      slice_full;

  assign scan_shift = (state_q == SCAN);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state_q  <= IDLE;
      bucket_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (&slice_full) begin
            state_q <= TOTAL;
          end
        end
        TOTAL: begin
          state_q <= REMAIN;
        end
        REMAIN: begin
          state_q  <= SCAN;
          bucket_q <= '0;
        end
        SCAN: begin
          bucket_q <= bucket_q + 1'b1;
          if (bucket_q == BUCKET_BITS'(BUCKETS - 1)) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slice histogram stores
  // ---------------------------------------------------------------------------
  // Words enter at the top and leave from entry 0 in arrival order, so entry 0
  // holds bucket 0 when the scan starts. The next tile's words come at least a
  // tile of beats later, well after the 36-cycle scan has emptied the store.
  logic [COUNT_BITS-1:0]        head [SLICES];
  logic [SLICES*COUNT_BITS-1:0] slice_total;

  for (genvar s = 0; s < SLICES; s++) begin : g_store
    logic                  shift_enable;
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] entry_q [BUCKETS];

    assign shift_enable = valid_q[s] || scan_shift;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shift_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < BUCKETS - 1; i++) begin
        entry_q[i] <= entry_q[i + 1];
      end
      entry_q[BUCKETS - 1] <= count_q[s*COUNT_BITS +: COUNT_BITS];
    end

    assign head[s] = entry_q[0];

    logic                  full_slice_q;
    logic [COUNT_BITS-1:0] total_slice_q;

    always_ff @(posedge clk) begin
      if (rst || restart || (state_q == REMAIN)) begin
        full_slice_q  <= 1'b0;
        total_slice_q <= '0;
      end else if (valid_q[s]) begin
        total_slice_q <= total_slice_q + count_q[s*COUNT_BITS +: COUNT_BITS];
        if (last_q[s]) begin
          full_slice_q <= 1'b1;
        end
      end
    end

    assign slice_full[s]                            = full_slice_q;
    assign slice_total[s*COUNT_BITS +: COUNT_BITS] = total_slice_q;
  end

  // ---------------------------------------------------------------------------
  // Tile total and remainder
  // ---------------------------------------------------------------------------
  // cand_b is the last bucket whose count below it stays within the total
  // less target_count, which equals the largest bucket whose count at and
  // above it reaches target_count.
  logic [TOTAL_BITS-1:0] total_low_q;
  logic [TOTAL_BITS-1:0] total_high_q;
  logic [TOTAL_BITS-1:0] total_q;
  logic [TOTAL_BITS:0]   remain;
  logic [TOTAL_BITS-1:0] remain_q;
  logic                  below_target_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      total_low_q  <= TOTAL_BITS'(slice_total[0 +: COUNT_BITS])
                    + TOTAL_BITS'(slice_total[COUNT_BITS +: COUNT_BITS]);
      total_high_q <= TOTAL_BITS'(slice_total[2*COUNT_BITS +: COUNT_BITS])
                    + TOTAL_BITS'(slice_total[3*COUNT_BITS +: COUNT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TOTAL) begin
      total_q <= total_low_q + total_high_q;
    end
  end

  assign remain = {1'b0, total_q} - {1'b0, target_count};

  always_ff @(posedge clk) begin
    if (state_q == REMAIN) begin
      remain_q       <= remain[TOTAL_BITS-1:0];
      below_target_q <= remain[TOTAL_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket scan pipeline
  // ---------------------------------------------------------------------------
  logic                   pair_valid_q;
  logic [BUCKET_BITS-1:0] pair_bucket_q;
  logic [COUNT_BITS:0]    pair_low_q;
  logic [COUNT_BITS:0]    pair_high_q;
  logic                   sum_valid_q;
  logic [BUCKET_BITS-1:0] sum_bucket_q;
  logic [TOTAL_BITS-1:0]  sum_q;
  logic [TOTAL_BITS-1:0]  prefix_q;
  logic [BUCKET_BITS-1:0] cand_bucket_q;
  logic                   scan_done_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pair_valid_q <= 1'b0;
      sum_valid_q  <= 1'b0;
      scan_done_q  <= 1'b0;
    end else begin
      pair_valid_q <= scan_shift;
      sum_valid_q  <= pair_valid_q;
      scan_done_q  <= sum_valid_q && (sum_bucket_q == BUCKET_BITS'(BUCKETS - 1));
    end
  end

  always_ff @(posedge clk) begin
    pair_bucket_q <= bucket_q;
    pair_low_q    <= {1'b0, head[0]} + {1'b0, head[1]};
    pair_high_q   <= {1'b0, head[2]} + {1'b0, head[3]};
    sum_bucket_q  <= pair_bucket_q;
    sum_q         <= TOTAL_BITS'(pair_low_q) + TOTAL_BITS'(pair_high_q);
  end

  always_ff @(posedge clk) begin
    if (state_q == REMAIN) begin
      prefix_q      <= '0;
      cand_bucket_q <= '0;
    end else if (sum_valid_q) begin
      prefix_q <= prefix_q + sum_q;
      if (!below_target_q && (prefix_q <= remain_q)) begin
        cand_bucket_q <= sum_bucket_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Smoothing and lowering window
  // ---------------------------------------------------------------------------
  logic [8:0]                      cand_sum;
  logic [7:0]                      cand_exponent;
  logic                            cand_valid_q;
  logic [THRESHOLD_BITS-1:0]       cand_q;
  logic signed [THRESHOLD_BITS:0]  diff;
  logic                            diff_valid_q;
  logic signed [THRESHOLD_BITS:0]  diff_q;
  logic [3:0]                      low_run_next;
  logic                            step_valid_q;
  logic                            apply_q;
  logic signed [THRESHOLD_BITS:0]  step_q;
  logic [3:0]                      low_run_step_q;
  logic [THRESHOLD_BITS-1:0]       cur_q;
  logic [3:0]                      low_run_q;
  logic [THRESHOLD_BITS-1:0]       cur_next;
  logic                            push_q;
  logic [THRESHOLD_BITS-1:0]       push_value_q;

  assign cand_sum      = {1'b0, hist_base} + {4'b0, cand_bucket_q};
  assign cand_exponent = (cand_sum > 9'd254) ? 8'd254 : cand_sum[7:0];

  always_ff @(posedge clk) begin
    cand_q <= {cand_exponent, 7'b0};
  end

  assign diff         = $signed({1'b0, cand_q}) - $signed({1'b0, cur_q});
  assign low_run_next = (low_run_q == 4'd15) ? 4'd15 : low_run_q + 1'b1;

  // The difference is registered before the shift, because a 16-bit subtract
  // followed by the arithmetic shift does not fit one cycle
  always_ff @(posedge clk) begin
    diff_q <= diff;
  end

  always_ff @(posedge clk) begin
    step_q <= diff_q >>> smooth_shift;
    if (diff_q >= 0) begin
      apply_q        <= 1'b1;
      low_run_step_q <= 4'd0;
    end else begin
      apply_q        <= (low_run_next >= lower_window);
      low_run_step_q <= low_run_next;
    end
  end

  assign cur_next = apply_q ? THRESHOLD_BITS'($signed({1'b0, cur_q}) + step_q) : cur_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid_q <= 1'b0;
      diff_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      push_q       <= 1'b0;
      cur_q        <= THRESHOLD_INIT_RESET;
      low_run_q    <= '0;
    end else if (restart) begin
      cand_valid_q <= 1'b0;
      diff_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      push_q       <= 1'b0;
      cur_q        <= threshold_init;
      low_run_q    <= '0;
    end else begin
      cand_valid_q <= scan_done_q;
      diff_valid_q <= cand_valid_q;
      step_valid_q <= diff_valid_q;
      push_q       <= step_valid_q;

      if (step_valid_q) begin
        cur_q     <= cur_next;
        low_run_q <= low_run_step_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      push_value_q <= cur_next;
    end
  end

  assign current_threshold = cur_q;

  // ---------------------------------------------------------------------------
  // Threshold queue
  // ---------------------------------------------------------------------------
  // Entry k is the threshold of the k-th tile after a restart. The first two
  // are threshold_init, and each scan adds the estimate for two tiles ahead.
  // At most two entries are ever waiting, because tile t's histogram cannot
  // arrive before tile t's beat 0 has taken its entry.
  logic [THRESHOLD_BITS-1:0] queue_q [2];
  logic [1:0]                queue_count_q;
  logic                      queue_read_q;
  logic                      queue_write_q;
  logic                      queue_push;

  assign queue_push = push_q && (queue_count_q != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      queue_read_q  <= 1'b0;
      queue_write_q <= 1'b0;
    end else if (restart) begin
      queue_count_q <= 2'd2;
      queue_read_q  <= 1'b0;
      queue_write_q <= 1'b0;
      queue_q[0]    <= threshold_init;
      queue_q[1]    <= threshold_init;
    end else begin
      if (queue_push) begin
        queue_q[queue_write_q] <= push_value_q;
        queue_write_q          <= !queue_write_q;
      end

      if (threshold_pop) begin
        queue_read_q <= !queue_read_q;
      end

      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, threshold_pop};
    end
  end

  assign threshold_valid = (queue_count_q != 2'd0);
  assign threshold_value = queue_q[queue_read_q];

endmodule
