// =============================================================================
// reset_control.sv - reset synchronizers, reset fan-out, start state
// =============================================================================

// Minimum reset lengths: rst_n low for at least 16 clk cycles and hresetn low
// for at least 8 hclk cycles, each with its clock running. The core figure
// covers the reset pipeline into the partitions and the return of their status
// through the boundary registers. The fabric figure lets a configuration
// transfer that was in flight reach the core and its acknowledge settle
// before the fabric sends its reset values.

module reset_control
  import are_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 test_mode,

  output logic                 core_rst,
  output logic [SLICES-1:0]    slice_rst,
  output logic                 switch_rst,
  output logic [3:0]           port_rst,
  output logic                 fabric_rst,

  input  logic [SLICES-1:0]    slice_ready,
  input  logic                 tile_load_command,
  input  logic                 clear_status,
  input  logic [TILE_BITS-1:0] tile_start,
  input  logic [14:0]          threshold_init,

  output logic                 tile_load,
  output logic [TILE_BITS-1:0] load_tile_start,
  output logic [14:0]          load_threshold_init,
  output logic                 core_ready,
  output logic                 started,
  output logic                 core_reset_seen,
  output logic                 host_enable
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registered fan-out
  // ---------------------------------------------------------------------------
  logic              rst_q;
  logic              core_rst_q;
  logic [SLICES-1:0] slice_rst_q;
  logic              switch_rst_q;
  logic              fabric_rst_q;

  // One copy for each east port, placed beside it: the peer ports' credit
  // logic sits east of the pair switch, and one shared reset net had to go
  // round the pair switch to reach it
  logic [3:0]        port_rst_q;

  always_ff @(posedge clk) begin
    rst_q        <= !core_rst_n;
    core_rst_q   <= rst_q;
    slice_rst_q  <= {SLICES{rst_q}};
    switch_rst_q <= rst_q;
    port_rst_q   <= {4{rst_q}};
  end

  always_ff @(posedge hclk) begin
    fabric_rst_q <= !fabric_rst_n;
  end

  assign core_rst   = core_rst_q;
  assign slice_rst  = slice_rst_q;
  assign switch_rst = switch_rst_q;
  assign port_rst   = port_rst_q;
  assign fabric_rst = fabric_rst_q;

  // ---------------------------------------------------------------------------
  // Residual clear wait and start
  // ---------------------------------------------------------------------------
  logic ready_q;
  logic started_q;
  logic load_pending_q;
  logic tile_load_q;
  logic reset_seen_q;
  logic host_enable_q;

  // A tile_start_load that arrives while the slices still clear their banks
  // is kept and applied once every slice reports ready.
  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      ready_q        <= 1'b0;
      started_q      <= 1'b0;
      load_pending_q <= 1'b0;
      tile_load_q    <= 1'b0;
      host_enable_q  <= 1'b0;
    end else begin
      ready_q     <= &slice_ready;
      tile_load_q <= 1'b0;

      if (load_pending_q && ready_q && !started_q) begin
        tile_load_q    <= 1'b1;
        started_q      <= 1'b1;
        load_pending_q <= 1'b0;
      end else if (tile_load_command && !started_q) begin
        load_pending_q <= 1'b1;
      end

      host_enable_q <= started_q && ready_q;
    end
  end

  // The load fields are copied when the command is accepted, because a write
  // after it can reach the core while a kept command waits for the clearing
  logic [TILE_BITS-1:0] load_tile_start_q;
  logic [14:0]          load_threshold_init_q;

  always_ff @(posedge clk) begin
    if (tile_load_command && !started_q && !load_pending_q) begin
      load_tile_start_q     <= tile_start;
      load_threshold_init_q <= threshold_init;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      reset_seen_q <= 1'b1;
    end else if (clear_status) begin
      reset_seen_q <= 1'b0;
    end
  end

  // started is reported from the cycle after the load pulse, when the tile
  // counter and the estimator hold the loaded values. Otherwise one status
  // sample can pair started with the tile from before the load.
  assign tile_load           = tile_load_q;
  assign load_tile_start     = load_tile_start_q;
  assign load_threshold_init = load_threshold_init_q;
  assign core_ready          = ready_q;
  assign started             = started_q && !tile_load_q;
  assign core_reset_seen     = reset_seen_q;
  assign host_enable         = host_enable_q;

endmodule
