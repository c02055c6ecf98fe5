// =============================================================================
// ahb_regfile.sv - AHB-Lite register file, fabric clock
// =============================================================================

module ahb_regfile
  import are_pkg::*;
(
  input  logic                  hclk,
  input  logic                  rst,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // Fabric copy of the configuration
  output logic [TILE_BITS-1:0]  tile_start,
  output logic [14:0]           threshold_init,
  output logic [14:0]           target_count,
  output logic [2:0]            smooth_shift,
  output logic [3:0]            lower_window,
  output logic [7:0]            hist_base,
  output logic [5:0]            pair_cap,
  output logic [7:0]            rank,

  // Transfer to the core
  output logic                  config_write,
  output logic [1:0]            config_command,
  input  logic                  config_write_done,

  // Fabric copy of the status
  input  logic                  status_core_ready,
  input  logic                  status_started,
  input  logic                  status_core_reset_seen,
  input  logic [SLICES-1:0]     status_stale_drop,
  input  logic                  status_tlast_error,
  input  logic [TILE_BITS-1:0]  status_current_tile,
  input  logic [14:0]           status_current_threshold,
  input  logic [3*TILE_BITS-1:0] status_peer_tile,
  input  logic [PEERS-1:0]      status_peer_seen
);

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------
  localparam logic [5:0] ADDR_ID                = 6'h00;
  localparam logic [5:0] ADDR_CONTROL           = 6'h01;
  localparam logic [5:0] ADDR_TILE_START        = 6'h02;
  localparam logic [5:0] ADDR_THRESHOLD_INIT    = 6'h03;
  localparam logic [5:0] ADDR_TARGET_COUNT      = 6'h04;
  localparam logic [5:0] ADDR_ESTIMATOR         = 6'h05;
  localparam logic [5:0] ADDR_PAIR_CAP          = 6'h06;
  localparam logic [5:0] ADDR_RANK              = 6'h07;
  localparam logic [5:0] ADDR_STATUS            = 6'h10;
  localparam logic [5:0] ADDR_CURRENT_TILE      = 6'h11;
  localparam logic [5:0] ADDR_CURRENT_THRESHOLD = 6'h12;
  localparam logic [5:0] ADDR_PEER0_TILE        = 6'h13;
  localparam logic [5:0] ADDR_PEER1_TILE        = 6'h14;
  localparam logic [5:0] ADDR_PEER2_TILE        = 6'h15;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic       access;
  logic       core_field;
  logic       write_q;
  logic [5:0] write_addr_q;
  logic       hreadyout_q;

  assign access     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign core_field = (ahb_haddr[7:2] >= ADDR_CONTROL) && (ahb_haddr[7:2] <= ADDR_RANK);

  // A write to a core-domain field holds its data phase until the core has
  // taken the transfer. The address and data phases are taken even while the
  // synchronized reset is still asserted, because a master may start a
  // transfer in the first cycle after hresetn rises. During hresetn itself
  // the master drives IDLE, so nothing is taken.
  always_ff @(posedge hclk) begin
    write_q <= access && ahb_hwrite;

    if (access && ahb_hwrite && core_field) begin
      hreadyout_q <= 1'b0;
    end else if (rst || config_write_done) begin
      hreadyout_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (access) begin
      write_addr_q <= ahb_haddr[7:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase writes
  // ---------------------------------------------------------------------------
  logic [TILE_BITS-1:0] tile_start_q;
  logic [14:0]          threshold_init_q;
  logic [14:0]          target_count_q;
  logic [2:0]           smooth_shift_q;
  logic [3:0]           lower_window_q;
  logic [7:0]           hist_base_q;
  logic [5:0]           pair_cap_q;
  logic [7:0]           rank_q;
  logic                 config_write_q;
  logic [1:0]           config_command_q;

  always_ff @(posedge hclk) begin
    if (rst) begin
      tile_start_q     <= '0;
      threshold_init_q <= THRESHOLD_INIT_RESET;
      target_count_q   <= TARGET_COUNT_RESET;
      smooth_shift_q   <= SMOOTH_SHIFT_RESET;
      lower_window_q   <= LOWER_WINDOW_RESET;
      hist_base_q      <= HIST_BASE_RESET;
      pair_cap_q       <= PAIR_CAP_RESET;
      rank_q           <= RANK_RESET;
    end

    config_write_q   <= 1'b0;
    config_command_q <= 2'b00;

    if (write_q && (write_addr_q >= ADDR_CONTROL) && (write_addr_q <= ADDR_RANK)) begin
      config_write_q <= 1'b1;

      case (write_addr_q)
        ADDR_CONTROL: begin
          config_command_q <= ahb_hwdata[1:0];
        end
        ADDR_TILE_START: begin
          tile_start_q <= ahb_hwdata[TILE_BITS-1:0];
        end
        ADDR_THRESHOLD_INIT: begin
          threshold_init_q <= ahb_hwdata[14:0];
        end
        ADDR_TARGET_COUNT: begin
          target_count_q <= ahb_hwdata[14:0];
        end
        ADDR_ESTIMATOR: begin
          smooth_shift_q <= ahb_hwdata[2:0];
          lower_window_q <= ahb_hwdata[11:8];
          hist_base_q    <= ahb_hwdata[23:16];
        end
        ADDR_PAIR_CAP: begin
          pair_cap_q <= ahb_hwdata[5:0];
        end
        ADDR_RANK: begin
          rank_q <= {ahb_hwdata[25:24], ahb_hwdata[17:16], ahb_hwdata[9:8], ahb_hwdata[1:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  logic [31:0] read_data;
  logic [31:0] hrdata_q;

  always_comb begin
    read_data = '0;

    case (ahb_haddr[7:2])
      ADDR_ID: begin
        read_data = ENGINE_ID;
      end
      ADDR_TILE_START: begin
        read_data[TILE_BITS-1:0] = tile_start_q;
      end
      ADDR_THRESHOLD_INIT: begin
        read_data[14:0] = threshold_init_q;
      end
      ADDR_TARGET_COUNT: begin
        read_data[14:0] = target_count_q;
      end
      ADDR_ESTIMATOR: begin
        read_data[2:0]   = smooth_shift_q;
        read_data[11:8]  = lower_window_q;
        read_data[23:16] = hist_base_q;
      end
      ADDR_PAIR_CAP: begin
        read_data[5:0] = pair_cap_q;
      end
      ADDR_RANK: begin
        read_data[1:0]   = rank_q[1:0];
        read_data[9:8]   = rank_q[3:2];
        read_data[17:16] = rank_q[5:4];
        read_data[25:24] = rank_q[7:6];
      end
      ADDR_STATUS: begin
        read_data[0]   = status_core_ready;
        read_data[1]   = status_started;
        read_data[2]   = status_core_reset_seen;
        read_data[7:4] = status_stale_drop;
        read_data[8]   = status_tlast_error;
      end
      ADDR_CURRENT_TILE: begin
        read_data[TILE_BITS-1:0] = status_current_tile;
      end
      ADDR_CURRENT_THRESHOLD: begin
        read_data[14:0] = status_current_threshold;
      end
      ADDR_PEER0_TILE: begin
        read_data[TILE_BITS-1:0] = status_peer_tile[0 +: TILE_BITS];
        read_data[31]            = status_peer_seen[0];
      end
      ADDR_PEER1_TILE: begin
        read_data[TILE_BITS-1:0] = status_peer_tile[TILE_BITS +: TILE_BITS];
        read_data[31]            = status_peer_seen[1];
      end
      ADDR_PEER2_TILE: begin
        read_data[TILE_BITS-1:0] = status_peer_tile[2*TILE_BITS +: TILE_BITS];
        read_data[31]            = status_peer_seen[2];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (access && !ahb_hwrite) begin
      hrdata_q <= read_data;
    end else if (rst) begin
      hrdata_q <= '0;
    end
  end

  // Transfer size, sequential flag and bits outside the map are not decoded
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hsize, ahb_htrans[0], ahb_haddr[31:8], ahb_haddr[1:0], ahb_hwdata[31:26]};

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign ahb_hreadyout  = hreadyout_q;
  assign ahb_hresp      = 1'b0;
  assign ahb_hrdata     = hrdata_q;

  assign tile_start     = tile_start_q;
  assign threshold_init = threshold_init_q;
  assign target_count   = target_count_q;
  assign smooth_shift   = smooth_shift_q;
  assign lower_window   = lower_window_q;
  assign hist_base      = hist_base_q;
  assign pair_cap       = pair_cap_q;
  assign rank           = rank_q;
  assign config_write   = config_write_q;
  assign config_command = config_command_q;

endmodule
