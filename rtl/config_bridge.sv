// =============================================================================
// config_bridge.sv - configuration and status crossing between clocks
// =============================================================================

module config_bridge
  import are_pkg::*;
(
  input  logic                   hclk,
  input  logic                   fabric_rst,
  input  logic                   clk,
  input  logic                   core_rst,

  // Fabric copy of the configuration
  input  logic [TILE_BITS-1:0]   fabric_tile_start,
  input  logic [14:0]            fabric_threshold_init,
  input  logic [14:0]            fabric_target_count,
  input  logic [2:0]             fabric_smooth_shift,
  input  logic [3:0]             fabric_lower_window,
  input  logic [7:0]             fabric_hist_base,
  input  logic [5:0]             fabric_pair_cap,
  input  logic [7:0]             fabric_rank,
  input  logic                   config_write,
  input  logic [1:0]             config_command,
  output logic                   config_write_done,

  // Fabric copy of the status
  output logic                   fabric_core_ready,
  output logic                   fabric_started,
  output logic                   fabric_core_reset_seen,
  output logic [SLICES-1:0]      fabric_stale_drop,
  output logic                   fabric_tlast_error,
  output logic [TILE_BITS-1:0]   fabric_current_tile,
  output logic [14:0]            fabric_current_threshold,
  output logic [3*TILE_BITS-1:0] fabric_peer_tile,
  output logic [PEERS-1:0]       fabric_peer_seen,

  // Core configuration
  output logic [TILE_BITS-1:0]   core_tile_start,
  output logic [14:0]            core_threshold_init,
  output logic [14:0]            core_target_count,
  output logic [2:0]             core_smooth_shift,
  output logic [3:0]             core_lower_window,
  output logic [7:0]             core_hist_base,
  output logic [5:0]             core_pair_cap,
  output logic [7:0]             core_rank,
  output logic                   core_tile_load_command,
  output logic                   core_clear_status,

  // Core status
  input  logic                   core_core_ready,
  input  logic                   core_started,
  input  logic                   core_core_reset_seen,
  input  logic [SLICES-1:0]      core_stale_drop,
  input  logic                   core_tlast_error,
  input  logic [TILE_BITS-1:0]   core_current_tile,
  input  logic [14:0]            core_current_threshold,
  input  logic [3*TILE_BITS-1:0] core_peer_tile,
  input  logic [PEERS-1:0]       core_peer_seen
);

  localparam int CONFIG_BITS = 79;
  localparam int STATUS_BITS = 98;

  // ---------------------------------------------------------------------------
  // Vector layout
  // ---------------------------------------------------------------------------
  logic [CONFIG_BITS-1:0] fabric_config;
  logic [STATUS_BITS-1:0] core_status;
  logic [1:0]             hold_command;

  assign fabric_config = {
    fabric_rank,
    fabric_pair_cap,
    fabric_hist_base,
    fabric_lower_window,
    fabric_smooth_shift,
    fabric_target_count,
    fabric_threshold_init,
    fabric_tile_start,
    hold_command
  };

  assign core_status = {
    core_peer_seen,
    core_peer_tile,
    core_current_threshold,
    core_current_tile,
    core_tlast_error,
    core_stale_drop,
    core_core_reset_seen,
    core_started,
    core_core_ready
  };

  // ---------------------------------------------------------------------------
  // Crossing synchronizers
  // ---------------------------------------------------------------------------
  logic [CONFIG_BITS-1:0] config_hold_q;
  logic [CONFIG_BITS-1:0] config_hold_sync;
  logic                   config_req_q;
  logic                   config_req_sync;
  logic                   config_seen_q;
  logic                   config_ack_sync;
  logic                   reload_q;
  logic                   reload_report_q;
  logic                   reload_sync;
  logic                   core_reset_sync;

  logic [STATUS_BITS-1:0] status_hold_q;
  logic [STATUS_BITS-1:0] status_hold_sync;
  logic                   status_req_q;
  logic                   status_req_sync;
  logic                   status_seen_q;
  logic                   status_ack_sync;

  for (genvar i = 0; i < CONFIG_BITS; i++) begin : g_config_sync
    sync_cell u_sync (
      .clk (clk),
      .d   (config_hold_q[i]),
      .q   (config_hold_sync[i])
    );
  end

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status_sync
    sync_cell u_sync (
      .clk (hclk),
      .d   (status_hold_q[i]),
      .q   (status_hold_sync[i])
    );
  end

  sync_cell u_config_req_sync (
    .clk (clk),
    .d   (config_req_q),
    .q   (config_req_sync)
  );

  sync_cell u_config_ack_sync (
    .clk (hclk),
    .d   (config_seen_q),
    .q   (config_ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_reset_sync)
  );

  sync_cell u_reload_sync (
    .clk (hclk),
    .d   (reload_report_q),
    .q   (reload_sync)
  );

  sync_cell u_status_req_sync (
    .clk (hclk),
    .d   (status_req_q),
    .q   (status_req_sync)
  );

  sync_cell u_status_ack_sync (
    .clk (clk),
    .d   (status_seen_q),
    .q   (status_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Fabric sender
  // ---------------------------------------------------------------------------
  logic       config_ack_delay_q;
  logic       ack_match;
  logic       busy_q;
  logic       write_owner_q;
  logic       init_q;
  logic       write_pending_q;
  logic [1:0] command_q;
  logic       done_q;

  always_ff @(posedge hclk) begin
    config_ack_delay_q <= config_ack_sync;
  end

  // The acknowledge must hold for two cycles, because the reload request
  // that a core reset raises can reach the fabric one cycle after the
  // acknowledge level has dropped.
  assign ack_match = (config_ack_sync == config_req_q) && (config_ack_delay_q == config_req_q);

  // In reset the request holds, so that a transfer in flight reaches the core
  // once and its acknowledge settles. While the core is in reset it follows
  // the acknowledge instead, because the core restarts at level 0 and would
  // otherwise take the hold from before the reset as its reload. The core
  // takes no transfer in the first 31 cycles after its release, which covers
  // the synchronizer delay of core_reset_sync and of the last copied level,
  // so no copied level can reach it as a transfer. The reset values are then
  // sent in full.
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      if (core_reset_sync) begin
        config_req_q <= config_ack_sync;
      end
      busy_q          <= 1'b0;
      write_owner_q   <= 1'b0;
      init_q          <= 1'b1;
      write_pending_q <= 1'b0;
      done_q          <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (busy_q) begin
        // A write caught by a core reset is sent again once the reload is in
        if (reload_sync && write_owner_q) begin
          write_owner_q   <= 1'b0;
          write_pending_q <= 1'b1;
        end

        if (reload_sync && !config_req_q) begin
          config_req_q <= 1'b1;
        end else if (ack_match && !reload_sync) begin
          busy_q        <= 1'b0;
          done_q        <= write_owner_q;
          write_owner_q <= 1'b0;
        end
      end else if (reload_sync) begin
        // A core out of reset has seen level 0 and takes the hold at level 1.
        // If it took the old hold at level 1 while the fabric was in reset,
        // init_q stays set and the reset values follow once the reload is in.
        busy_q <= 1'b1;
        if (!config_req_q) begin
          config_req_q <= 1'b1;
          init_q       <= 1'b0;
        end
      end else if (init_q || write_pending_q) begin
        config_req_q    <= !config_req_q;
        busy_q          <= 1'b1;
        write_owner_q   <= write_pending_q;
        init_q          <= 1'b0;
        write_pending_q <= 1'b0;
      end

      if (config_write) begin
        write_pending_q <= 1'b1;
      end
    end
  end

  // The hold changes only with a request edge and is not reset, so that a
  // transfer in flight during a fabric reset still delivers a whole vector.
  // A reload carries no command.
  logic hold_load;

  assign hold_load    = !busy_q && (reload_sync ? !config_req_q : (init_q || write_pending_q));
  assign hold_command = (!reload_sync && write_pending_q) ? command_q : 2'b00;

  always_ff @(posedge hclk) begin
    if (!fabric_rst && hold_load) begin
      config_hold_q <= fabric_config;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_write) begin
      command_q <= config_command;
    end
  end

  assign config_write_done = done_q;

  // ---------------------------------------------------------------------------
  // Core release wait
  // ---------------------------------------------------------------------------
  // 31 cycles after the release. In reset the status request follows the
  // acknowledge and the fabric's request may follow the core's, so a level
  // copied in reset can still be on its way. At the 2.0 ns fabric clock one
  // pass through both synchronizers is about 16 cycles.
  logic [4:0] release_wait_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      release_wait_q <= '1;
    end else if (release_wait_q != '0) begin
      release_wait_q <= release_wait_q - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core receiver
  // ---------------------------------------------------------------------------
  logic                   config_req_delay_q;
  logic [CONFIG_BITS-1:2] core_config_q;
  logic                   tile_load_command_q;
  logic                   clear_status_q;

  always_ff @(posedge clk) begin
    config_req_delay_q <= config_req_sync;
  end

  // The first transfer taken after a core reset is the reload and its
  // command bits are dropped. None is taken before the release wait ends.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_seen_q       <= 1'b0;
      reload_q            <= 1'b1;
      tile_load_command_q <= 1'b0;
      clear_status_q      <= 1'b0;
      core_config_q       <= {RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET, LOWER_WINDOW_RESET,
                              SMOOTH_SHIFT_RESET, TARGET_COUNT_RESET, THRESHOLD_INIT_RESET,
                              {TILE_BITS{1'b0}}};
    end else begin
      tile_load_command_q <= 1'b0;
      clear_status_q      <= 1'b0;

      if ((config_req_delay_q != config_seen_q) && (release_wait_q == '0)) begin
        config_seen_q       <= config_req_delay_q;
        reload_q            <= 1'b0;
        core_config_q       <= config_hold_sync[CONFIG_BITS-1:2];
        tile_load_command_q <= config_hold_sync[0] && !reload_q;
        clear_status_q      <= config_hold_sync[1] && !reload_q;
      end
    end
  end

  assign core_tile_start        = core_config_q[2 +: TILE_BITS];
  assign core_threshold_init    = core_config_q[20 +: 15];
  assign core_target_count      = core_config_q[35 +: 15];
  assign core_smooth_shift      = core_config_q[50 +: 3];
  assign core_lower_window      = core_config_q[53 +: 4];
  assign core_hist_base         = core_config_q[57 +: 8];
  assign core_pair_cap          = core_config_q[65 +: 6];
  assign core_rank              = core_config_q[71 +: 8];
  assign core_tile_load_command = tile_load_command_q;
  assign core_clear_status      = clear_status_q;

  // ---------------------------------------------------------------------------
  // Core status sender
  // ---------------------------------------------------------------------------
  logic       status_send;
  logic       status_loaded_q;

  assign status_send = (release_wait_q == '0) && (status_ack_sync == status_req_q);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_req_q <= status_ack_sync;
    end else if (status_send) begin
      status_req_q <= !status_req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst && status_send) begin
      status_hold_q <= core_status;
    end
  end

  // Keep the reload flag up until the reload is in and the first status taken
  // after the reset has been acknowledged. The fabric masks core_ready,
  // started and the peers' seen bits with it and would otherwise show them
  // from before the reset.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_loaded_q <= 1'b0;
      reload_report_q <= 1'b1;
    end else if (status_send) begin
      status_loaded_q <= 1'b1;
      if (status_loaded_q && !reload_q) begin
        reload_report_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric status receiver
  // ---------------------------------------------------------------------------
  logic                   status_req_delay_q;
  logic [STATUS_BITS-1:0] fabric_status_q;

  always_ff @(posedge hclk) begin
    status_req_delay_q <= status_req_sync;
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      status_seen_q   <= 1'b0;
      fabric_status_q <= '0;
    end else if (status_req_delay_q != status_seen_q) begin
      status_seen_q   <= status_req_delay_q;
      fabric_status_q <= status_hold_sync;
    end
  end

  // While the core waits for its reload it is neither ready nor started, and
  // no peer flit has arrived since its reset
  assign fabric_core_ready        = fabric_status_q[0] && !reload_sync;
  assign fabric_started           = fabric_status_q[1] && !reload_sync;
  assign fabric_core_reset_seen   = fabric_status_q[2];
  assign fabric_stale_drop        = fabric_status_q[3 +: SLICES];
  assign fabric_tlast_error       = fabric_status_q[7];
  assign fabric_current_tile      = fabric_status_q[8 +: TILE_BITS];
  assign fabric_current_threshold = fabric_status_q[26 +: 15];
  assign fabric_peer_tile         = fabric_status_q[41 +: 3*TILE_BITS];
  assign fabric_peer_seen         = fabric_status_q[95 +: PEERS] & {PEERS{!reload_sync}};

endmodule
