diff --git a/rtl/ahb_regfile.sv b/rtl/ahb_regfile.sv
index f1fed7b..b27fff2 100644
--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -29,6 +29,7 @@ module ahb_regfile
   output logic [7:0]            hist_base,
   output logic [5:0]            pair_cap,
   output logic [7:0]            rank,
+  output logic [2:0]            credit_floor,
 
   // Transfer to the core
   output logic                  config_write,
@@ -58,6 +59,7 @@ module ahb_regfile
   localparam logic [5:0] ADDR_ESTIMATOR         = 6'h05;
   localparam logic [5:0] ADDR_PAIR_CAP          = 6'h06;
   localparam logic [5:0] ADDR_RANK              = 6'h07;
+  localparam logic [5:0] ADDR_CREDIT_FLOOR      = 6'h08;
   localparam logic [5:0] ADDR_STATUS            = 6'h10;
   localparam logic [5:0] ADDR_CURRENT_TILE      = 6'h11;
   localparam logic [5:0] ADDR_CURRENT_THRESHOLD = 6'h12;
@@ -75,7 +77,7 @@ module ahb_regfile
   logic       hreadyout_q;
 
   assign access     = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign core_field = (ahb_haddr[7:2] >= ADDR_CONTROL) && (ahb_haddr[7:2] <= ADDR_RANK);
+  assign core_field = (ahb_haddr[7:2] >= ADDR_CONTROL) && (ahb_haddr[7:2] <= ADDR_CREDIT_FLOOR);
 
   // A write to a core-domain field holds its data phase until the core has
   // taken the transfer. The address and data phases are taken even while the
@@ -109,6 +111,7 @@ module ahb_regfile
   logic [7:0]           hist_base_q;
   logic [5:0]           pair_cap_q;
   logic [7:0]           rank_q;
+  logic [2:0]           credit_floor_q;
   logic                 config_write_q;
   logic [1:0]           config_command_q;
 
@@ -122,12 +125,13 @@ module ahb_regfile
       hist_base_q      <= HIST_BASE_RESET;
       pair_cap_q       <= PAIR_CAP_RESET;
       rank_q           <= RANK_RESET;
+      credit_floor_q   <= CREDIT_FLOOR_RESET;
     end
 
     config_write_q   <= 1'b0;
     config_command_q <= 2'b00;
 
-    if (write_q && (write_addr_q >= ADDR_CONTROL) && (write_addr_q <= ADDR_RANK)) begin
+    if (write_q && (write_addr_q >= ADDR_CONTROL) && (write_addr_q <= ADDR_CREDIT_FLOOR)) begin
       config_write_q <= 1'b1;
 
       case (write_addr_q)
@@ -154,6 +158,9 @@ module ahb_regfile
         ADDR_RANK: begin
           rank_q <= {ahb_hwdata[25:24], ahb_hwdata[17:16], ahb_hwdata[9:8], ahb_hwdata[1:0]};
         end
+        ADDR_CREDIT_FLOOR: begin
+          credit_floor_q <= ahb_hwdata[2:0];
+        end
         default: begin
         end
       endcase
@@ -196,6 +203,9 @@ module ahb_regfile
         read_data[17:16] = rank_q[5:4];
         read_data[25:24] = rank_q[7:6];
       end
+      ADDR_CREDIT_FLOOR: begin
+        read_data[2:0] = credit_floor_q;
+      end
       ADDR_STATUS: begin
         read_data[0]   = status_core_ready;
         read_data[1]   = status_started;
@@ -254,6 +264,7 @@ module ahb_regfile
   assign hist_base      = hist_base_q;
   assign pair_cap       = pair_cap_q;
   assign rank           = rank_q;
+  assign credit_floor   = credit_floor_q;
   assign config_write   = config_write_q;
   assign config_command = config_command_q;
 
diff --git a/rtl/are_pkg.sv b/rtl/are_pkg.sv
index 01cd58b..fe5454d 100644
--- a/rtl/are_pkg.sv
+++ b/rtl/are_pkg.sv
@@ -84,5 +84,6 @@ package are_pkg;
   localparam logic [7:0]  HIST_BASE_RESET       = 8'h70;
   localparam logic [5:0]  PAIR_CAP_RESET        = 6'd63;
   localparam logic [7:0]  RANK_RESET            = 8'b11_10_01_00;
+  localparam logic [2:0]  CREDIT_FLOOR_RESET    = 3'd2;
 
 endpackage
diff --git a/rtl/config_bridge.sv b/rtl/config_bridge.sv
index 4125158..dbb10a5 100644
--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -19,6 +19,7 @@ module config_bridge
   input  logic [7:0]             fabric_hist_base,
   input  logic [5:0]             fabric_pair_cap,
   input  logic [7:0]             fabric_rank,
+  input  logic [2:0]             fabric_credit_floor,
   input  logic                   config_write,
   input  logic [1:0]             config_command,
   output logic                   config_write_done,
@@ -43,6 +44,7 @@ module config_bridge
   output logic [7:0]             core_hist_base,
   output logic [5:0]             core_pair_cap,
   output logic [7:0]             core_rank,
+  output logic [2:0]             core_credit_floor,
   output logic                   core_tile_load_command,
   output logic                   core_clear_status,
 
@@ -58,7 +60,7 @@ module config_bridge
   input  logic [PEERS-1:0]       core_peer_seen
 );
 
-  localparam int CONFIG_BITS = 79;
+  localparam int CONFIG_BITS = 82;
   localparam int STATUS_BITS = 98;
 
   // ---------------------------------------------------------------------------
@@ -69,6 +71,7 @@ module config_bridge
   logic [1:0]             hold_command;
 
   assign fabric_config = {
+    fabric_credit_floor,
     fabric_rank,
     fabric_pair_cap,
     fabric_hist_base,
@@ -269,7 +272,8 @@ module config_bridge
       reload_q            <= 1'b1;
       tile_load_command_q <= 1'b0;
       clear_status_q      <= 1'b0;
-      core_config_q       <= {RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET, LOWER_WINDOW_RESET,
+      core_config_q       <= {CREDIT_FLOOR_RESET,
+                              RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET, LOWER_WINDOW_RESET,
                               SMOOTH_SHIFT_RESET, TARGET_COUNT_RESET, THRESHOLD_INIT_RESET,
                               {TILE_BITS{1'b0}}};
     end else begin
@@ -294,6 +298,7 @@ module config_bridge
   assign core_hist_base         = core_config_q[57 +: 8];
   assign core_pair_cap          = core_config_q[65 +: 6];
   assign core_rank              = core_config_q[71 +: 8];
+  assign core_credit_floor      = core_config_q[79 +: 3];
   assign core_tile_load_command = tile_load_command_q;
   assign core_clear_status      = clear_status_q;
 
diff --git a/rtl/engine.sv b/rtl/engine.sv
index 2517e7a..0790359 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -102,6 +102,7 @@ module engine
   logic [7:0]                 fabric_hist_base;
   logic [5:0]                 fabric_pair_cap;
   logic [7:0]                 fabric_rank;
+  logic [2:0]                 fabric_credit_floor;
   logic                       config_write;
   logic [1:0]                 config_command;
   logic                       config_write_done;
@@ -123,6 +124,7 @@ module engine
   logic [7:0]                 hist_base;
   logic [5:0]                 pair_cap;
   logic [7:0]                 rank;
+  logic [2:0]                 credit_floor;
   logic [SLICES-1:0]          stale_drop_q;
   logic                       tlast_error;
   logic [TILE_BITS-1:0]       current_tile;
@@ -151,6 +153,7 @@ module engine
     .hist_base                (fabric_hist_base),
     .pair_cap                 (fabric_pair_cap),
     .rank                     (fabric_rank),
+    .credit_floor             (fabric_credit_floor),
     .config_write             (config_write),
     .config_command           (config_command),
     .config_write_done        (config_write_done),
@@ -178,6 +181,7 @@ module engine
     .fabric_hist_base         (fabric_hist_base),
     .fabric_pair_cap          (fabric_pair_cap),
     .fabric_rank              (fabric_rank),
+    .fabric_credit_floor      (fabric_credit_floor),
     .config_write             (config_write),
     .config_command           (config_command),
     .config_write_done        (config_write_done),
@@ -198,6 +202,7 @@ module engine
     .core_hist_base           (hist_base),
     .core_pair_cap            (pair_cap),
     .core_rank                (rank),
+    .core_credit_floor        (credit_floor),
     .core_tile_load_command   (tile_load_command),
     .core_clear_status        (clear_status),
     .core_core_ready          (core_ready),
@@ -368,6 +373,7 @@ module engine
   logic [7:0]                 slice_hist_base_q  [SLICES];
   logic [7:0]                 slice_rank_q       [SLICES];
   logic [TILE_BITS-1:0]       slice_tile_start_q [SLICES];
+  logic [2:0]                 slice_credit_floor_q [SLICES];
   logic [SLICES-1:0]          slice_tile_load_q;
   logic [SLICES-1:0]          slice_clear_q;
   logic                       switch_clear_q;
@@ -382,6 +388,7 @@ module engine
       slice_hist_base_q[s]  <= hist_base;
       slice_rank_q[s]       <= rank;
       slice_tile_start_q[s] <= tile_start;
+      slice_credit_floor_q[s] <= credit_floor;
     end
   end
 
@@ -458,6 +465,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[0]),
     .config_rank          (slice_rank_q[0]),
     .config_tile_start    (slice_tile_start_q[0]),
+    .config_credit_floor  (slice_credit_floor_q[0]),
     .config_tile_load     (slice_tile_load_q[0]),
     .config_clear_status  (slice_clear_q[0]),
     .status_ready         (slice_ready[0]),
@@ -493,6 +501,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[1]),
     .config_rank          (slice_rank_q[1]),
     .config_tile_start    (slice_tile_start_q[1]),
+    .config_credit_floor  (slice_credit_floor_q[1]),
     .config_tile_load     (slice_tile_load_q[1]),
     .config_clear_status  (slice_clear_q[1]),
     .status_ready         (slice_ready[1]),
@@ -528,6 +537,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[2]),
     .config_rank          (slice_rank_q[2]),
     .config_tile_start    (slice_tile_start_q[2]),
+    .config_credit_floor  (slice_credit_floor_q[2]),
     .config_tile_load     (slice_tile_load_q[2]),
     .config_clear_status  (slice_clear_q[2]),
     .status_ready         (slice_ready[2]),
@@ -563,6 +573,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[3]),
     .config_rank          (slice_rank_q[3]),
     .config_tile_start    (slice_tile_start_q[3]),
+    .config_credit_floor  (slice_credit_floor_q[3]),
     .config_tile_load     (slice_tile_load_q[3]),
     .config_clear_status  (slice_clear_q[3]),
     .status_ready         (slice_ready[3]),
diff --git a/rtl/slice.sv b/rtl/slice.sv
index 69fa1f5..5232476 100644
--- a/rtl/slice.sv
+++ b/rtl/slice.sv
@@ -17,6 +17,7 @@ module slice
   input  logic [7:0]                       config_hist_base,
   input  logic [7:0]                       config_rank,
   input  logic [TILE_BITS-1:0]             config_tile_start,
+  input  logic [2:0]                       config_credit_floor,
   input  logic                             config_tile_load,
   input  logic                             config_clear_status,
   output logic                             status_ready,
@@ -58,6 +59,7 @@ module slice
   logic [7:0]                       hist_base_q;
   logic [7:0]                       rank_q;
   logic [TILE_BITS-1:0]             tile_start_q;
+  logic [2:0]                       credit_floor_q;
   logic                             tile_load_q;
   logic                             clear_status_q;
   logic                             ingress_valid_q;
@@ -72,6 +74,7 @@ module slice
     hist_base_q  <= config_hist_base;
     rank_q       <= config_rank;
     tile_start_q <= config_tile_start;
+    credit_floor_q <= config_credit_floor;
   end
 
   always_ff @(posedge clk) begin
@@ -159,6 +162,7 @@ module slice
     .config_hist_base     (hist_base_q),
     .config_tile_start    (tile_start_q),
     .config_tile_load     (tile_load_q),
+    .config_credit_floor  (credit_floor_q),
     .status_ready         (ready),
     .ingress_valid        (ingress_valid_q),
     .ingress_data         (ingress_data_q),
diff --git a/rtl/sparsify_path.sv b/rtl/sparsify_path.sv
index 3a06bf9..fd88781 100644
--- a/rtl/sparsify_path.sv
+++ b/rtl/sparsify_path.sv
@@ -13,6 +13,7 @@ module sparsify_path
   input  logic [7:0]                           config_hist_base,
   input  logic [TILE_BITS-1:0]                 config_tile_start,
   input  logic                                 config_tile_load,
+  input  logic [2:0]                           config_credit_floor,
   output logic                                 status_ready,
 
   input  logic                                 ingress_valid,
@@ -435,8 +436,17 @@ module sparsify_path
   assign queue_room      = {2'b00, local_queue_free} - 10'(words_in_flight)
                            - (compact ? 10'(words_reserved_q) : 10'd0);
 
+  // The credit floor is held to the same estimate, so the pipeline never
+  // advances in a cycle whose registered count is below the floor. A floor
+  // of 0 acts as 1.
+  logic [2:0] floor_words;
+
+  assign floor_words = {config_credit_floor[2:1],
+                        config_credit_floor[0] || (config_credit_floor[2:1] == 2'b00)};
+
   assign advance_next = !credit_estimate[7]
                         && (credit_estimate[6:0] >= 7'(next_words))
+                        && (credit_estimate[6:0] >= 7'(floor_words))
                         && !queue_room[9]
                         && (queue_room[8:0] >= 9'(next_words));
 
diff --git a/tb/engine_smoke_tb.sv b/tb/engine_smoke_tb.sv
index 74bba36..0961f4e 100644
--- a/tb/engine_smoke_tb.sv
+++ b/tb/engine_smoke_tb.sv
@@ -421,7 +421,7 @@ module engine_smoke_tb;
     ahb_expect(32'h14, 32'h0070_0402, "ESTIMATOR");
     ahb_expect(32'h18, 32'd63, "PAIR_CAP");
     ahb_expect(32'h1C, 32'h0302_0100, "RANK");
-    ahb_expect(32'h20, 32'h0, "CREDIT_FLOOR");
+    ahb_expect(32'h20, 32'h2, "CREDIT_FLOOR");
     ahb_expect(32'h80, 32'h0, "unmapped");
     step = 2;
   end
diff --git a/tb/slice_unit_tb.sv b/tb/slice_unit_tb.sv
index 1158b1d..18d6467 100644
--- a/tb/slice_unit_tb.sv
+++ b/tb/slice_unit_tb.sv
@@ -24,6 +24,7 @@ module slice_unit_tb;
   logic [7:0]                           config_hist_base;
   logic [TILE_BITS-1:0]                 config_tile_start;
   logic                                 config_tile_load;
+  logic [2:0]                           config_credit_floor;
   logic                                 status_ready;
   logic                                 ingress_valid;
   logic [QUARTER_BITS-1:0]              ingress_data;
@@ -49,6 +50,7 @@ module slice_unit_tb;
     .config_hist_base     (config_hist_base),
     .config_tile_start    (config_tile_start),
     .config_tile_load     (config_tile_load),
+    .config_credit_floor  (config_credit_floor),
     .status_ready         (status_ready),
     .ingress_valid        (ingress_valid),
     .ingress_data         (ingress_data),
@@ -550,6 +552,7 @@ module slice_unit_tb;
     config_hist_base  = 8'h70;
     config_tile_start = 18'h3FFFC;
     config_tile_load  = 1'b0;
+    config_credit_floor = 3'd2;
     ingress_data      = '0;
     ingress_last      = 1'b0;
     threshold_value   = '0;
