// =============================================================================
// host_ingress.sv - host port register and distribution to slices
// =============================================================================

module host_ingress
  import are_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             ready_rst_n,
  input  logic                             scan_en,

  input  logic                             enable,
  input  logic                             tile_load,
  input  logic [TILE_BITS-1:0]             tile_start,
  input  logic                             clear_status,

  input  logic                             host_tvalid,
  input  logic                             host_tlast,
  input  logic [FLIT_BITS-1:0]             host_tdata,
  output logic                             host_tready,

  input  logic                             threshold_valid,
  input  logic [THRESHOLD_BITS-1:0]        threshold_value,
  output logic                             threshold_pop,

  input  logic [SLICES-1:0]                ingress_credit,
  output logic [SLICES-1:0]                ingress_valid,
  output logic [SLICES*QUARTER_BITS-1:0]   ingress_data,
  output logic [SLICES-1:0]                ingress_last,
  output logic [SLICES*THRESHOLD_BITS-1:0] ingress_threshold,

  output logic [TILE_BITS-1:0]             current_tile,
  output logic                             tlast_error
);

  localparam int CREDIT_BITS = $clog2(INGRESS_CREDITS + 1);
  localparam int GROUP_BITS  = 64;
  localparam int GROUPS      = FLIT_BITS / GROUP_BITS;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                 host_tready_q;
  logic                 port_tvalid_q;
  logic                 port_accept_q;
  logic                 port_valid;
  logic                 port_last_q;
  logic [FLIT_BITS-1:0] port_data_q;

  // The port registers take the pins alone, with no gate in front: the
  // budget of an input leaves its register a window between setup at SS and
  // hold at FF that a gate's delay, which grows faster than a buffer's from
  // FF to SS, closed in sign-off. host_tvalid is qualified by the ready and
  // reset of the same cycle one register later, so a beat counts exactly
  // when host_tvalid and host_tready were both high outside reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_accept_q <= 1'b0;
    end else begin
      port_accept_q <= host_tready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_tvalid_q <= host_tvalid;
    port_last_q   <= host_tlast;
    port_data_q   <= host_tdata;
  end

  assign port_valid = port_tvalid_q && port_accept_q;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  // Two rows, because host_tready is a flop: a beat is still arriving in the
  // port register when the stall is seen, and one more is accepted in that
  // cycle.
  logic [1:0]           skid_count_q;
  logic                 skid_read_q;
  logic                 skid_write_q;
  logic                 skid_last [2];
  logic [FLIT_BITS-1:0] skid_data [2];
  logic                 head_from_skid;
  logic                 head_valid;
  logic                 head_last;
  logic [FLIT_BITS-1:0] head_data;
  logic                 issue;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_count_next;

  assign head_from_skid = (skid_count_q != 2'd0);
  assign head_valid     = head_from_skid || port_valid;
  assign head_last      = head_from_skid ? skid_last[skid_read_q] : port_last_q;

  assign skid_push       = port_valid && (head_from_skid || !issue);
  assign skid_pop        = head_from_skid && issue;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;

      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end

      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_skid_row
    logic                 row_write;
    logic                 row_clk;
    logic                 row_last_q;
    logic [FLIT_BITS-1:0] row_data_q;

    assign row_write = skid_push && (skid_write_q == 1'(r));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_last_q <= port_last_q;
      row_data_q <= port_data_q;
    end

    assign skid_last[r] = row_last_q;
    assign skid_data[r] = row_data_q;
  end

  // The data select runs from one copy of head_from_skid and skid_read_q per
  // 64 bits, so that no select flop fans out to the whole beat
  for (genvar g = 0; g < GROUPS; g++) begin : g_head
    logic from_skid_q;
    logic read_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        from_skid_q <= 1'b0;
        read_q      <= 1'b0;
      end else begin
        from_skid_q <= (skid_count_next != 2'd0);

        if (skid_pop) begin
          read_q <= !read_q;
        end
      end
    end

    assign head_data[g*GROUP_BITS +: GROUP_BITS] =
      !from_skid_q ? port_data_q[g*GROUP_BITS +: GROUP_BITS] :
      read_q       ? skid_data[1][g*GROUP_BITS +: GROUP_BITS] :
                     skid_data[0][g*GROUP_BITS +: GROUP_BITS];
  end

  // The ready clears from the reset synchronizer output, at the first edge
  // after rst_n falls. rst reaches the port register two edges later, and a
  // beat taken at that edge would be lost.
  always_ff @(posedge clk) begin
    if (rst || !ready_rst_n) begin
      host_tready_q <= 1'b0;
    end else begin
      host_tready_q <= enable && ({1'b0, skid_count_next} + {2'b0, host_tready_q} <= 3'd1);
    end
  end

  assign host_tready = host_tready_q;

  // ---------------------------------------------------------------------------
  // Ingress credits
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]      credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count_q [SLICES];
  logic [SLICES-1:0]      credit_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= ingress_credit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count_q[s] <= CREDIT_BITS'(INGRESS_CREDITS);
      end else begin
        credit_count_q[s] <= credit_count_q[s] + {{(CREDIT_BITS-1){1'b0}}, credit_return_q[s]}
                                               - {{(CREDIT_BITS-1){1'b0}}, issue};
      end
    end

    assign credit_available[s] = (credit_count_q[s] != '0);
  end

  // ---------------------------------------------------------------------------
  // Beat and tile count
  // ---------------------------------------------------------------------------
  // Beat 0 of a tile waits until the estimator has the tile's threshold
  logic [BEAT_BITS-1:0]      beat_q;
  logic [TILE_BITS-1:0]      tile_q;
  logic [TILE_BITS-1:0]      tile_plus_q;
  logic [THRESHOLD_BITS-1:0] tile_threshold_q;
  logic                      first_beat;
  logic                      final_beat;
  logic                      tlast_error_q;

  assign first_beat = (beat_q == '0);
  assign final_beat = (beat_q == BEAT_BITS'(BEATS_PER_TILE - 1));
  assign issue      = head_valid && (&credit_available) && (!first_beat || threshold_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q        <= '0;
      tile_q        <= '0;
      tlast_error_q <= 1'b0;
    end else begin
      if (tile_load) begin
        beat_q <= '0;
        tile_q <= tile_start;
      end else if (issue) begin
        beat_q <= beat_q + 1'b1;
        if (final_beat) begin
          tile_q <= tile_plus_q;
        end
      end

      if (issue && (head_last != final_beat)) begin
        tlast_error_q <= 1'b1;
      end else if (clear_status) begin
        tlast_error_q <= 1'b0;
      end
    end
  end

  // The next tile number is ready a cycle after tile_q changes, and tile_q
  // changes at most once in 512 beats
  always_ff @(posedge clk) begin
    tile_plus_q <= tile_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (issue && first_beat) begin
      tile_threshold_q <= threshold_value;
    end
  end

  assign threshold_pop = issue && first_beat;
  assign current_tile  = tile_q;
  assign tlast_error   = tlast_error_q;

  // ---------------------------------------------------------------------------
  // Distribution stage 1
  // ---------------------------------------------------------------------------
  logic                      stage1_valid_q;
  logic                      stage1_last_q;
  logic [THRESHOLD_BITS-1:0] stage1_threshold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_last_q      <= final_beat;
      stage1_threshold_q <= first_beat ? threshold_value : tile_threshold_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Distribution stage 2, the slice boundary register
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                stage2_valid_q;
  logic [SLICES-1:0]                stage2_last;
  logic [SLICES*THRESHOLD_BITS-1:0] stage2_threshold;
  logic [SLICES*QUARTER_BITS-1:0]   stage2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid_q <= '0;
    end else begin
      stage2_valid_q <= {SLICES{stage1_valid_q}};
    end
  end

  // One gated quarter per slice in each stage. Stage 1 loads whenever a head
  // is waiting, issued or not, because stage 2 takes it only after an issue.
  // Its gates then open from flops alone, while the issue decision, with
  // the credits and the threshold wait, had to reach the south row's gates
  // in the same cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_quarter
    logic                      stage1_clk;
    logic                      stage2_clk;
    logic [QUARTER_BITS-1:0]   quarter1_q;
    logic                      last2_q;
    logic [THRESHOLD_BITS-1:0] threshold2_q;
    logic [QUARTER_BITS-1:0]   quarter2_q;

    clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (head_valid),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      quarter1_q <= head_data[s*QUARTER_BITS +: QUARTER_BITS];
    end

    clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid_q),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      last2_q      <= stage1_last_q;
      threshold2_q <= stage1_threshold_q;
      quarter2_q   <= quarter1_q;
    end

    assign stage2_last[s]                                       = last2_q;
    assign stage2_threshold[s*THRESHOLD_BITS +: THRESHOLD_BITS] = threshold2_q;
    assign stage2_data[s*QUARTER_BITS +: QUARTER_BITS]          = quarter2_q;
  end

  assign ingress_valid     = stage2_valid_q;
  assign ingress_last      = stage2_last;
  assign ingress_threshold = stage2_threshold;
  assign ingress_data      = stage2_data;

endmodule
