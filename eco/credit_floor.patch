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
index 330f672..ed0ada1 100644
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
@@ -303,7 +306,8 @@ module config_bridge
       reload_q            <= 1'b1;
       tile_load_command_q <= 1'b0;
       clear_status_q      <= 1'b0;
-      core_config_q       <= {RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET, LOWER_WINDOW_RESET,
+      core_config_q       <= {CREDIT_FLOOR_RESET,
+                              RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET, LOWER_WINDOW_RESET,
                               SMOOTH_SHIFT_RESET, TARGET_COUNT_RESET, THRESHOLD_INIT_RESET,
                               {TILE_BITS{1'b0}}};
     end else begin
@@ -328,6 +332,7 @@ module config_bridge
   assign core_hist_base         = core_config_q[57 +: 8];
   assign core_pair_cap          = core_config_q[65 +: 6];
   assign core_rank              = core_config_q[71 +: 8];
+  assign core_credit_floor      = core_config_q[79 +: 3];
   assign core_tile_load_command = tile_load_command_q;
   assign core_clear_status      = clear_status_q;
 
diff --git a/rtl/engine.sv b/rtl/engine.sv
index 90b8b20..5f42fc8 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -124,6 +124,7 @@ module engine
   logic [7:0]                 fabric_hist_base;
   logic [5:0]                 fabric_pair_cap;
   logic [7:0]                 fabric_rank;
+  logic [2:0]                 fabric_credit_floor;
   logic                       config_write;
   logic [1:0]                 config_command;
   logic                       config_write_done;
@@ -143,6 +144,7 @@ module engine
   logic [7:0]                 hist_base;
   logic [5:0]                 pair_cap;
   logic [7:0]                 rank;
+  logic [2:0]                 credit_floor;
   logic [SLICES-1:0]          stale_drop_q;
   logic                       tlast_error;
   logic [TILE_BITS-1:0]       current_tile;
@@ -171,6 +173,7 @@ module engine
     .hist_base                (fabric_hist_base),
     .pair_cap                 (fabric_pair_cap),
     .rank                     (fabric_rank),
+    .credit_floor             (fabric_credit_floor),
     .config_write             (config_write),
     .config_command           (config_command),
     .config_write_done        (config_write_done),
@@ -198,6 +201,7 @@ module engine
     .fabric_hist_base         (fabric_hist_base),
     .fabric_pair_cap          (fabric_pair_cap),
     .fabric_rank              (fabric_rank),
+    .fabric_credit_floor      (fabric_credit_floor),
     .config_write             (config_write),
     .config_command           (config_command),
     .config_write_done        (config_write_done),
@@ -218,6 +222,7 @@ module engine
     .core_hist_base           (hist_base),
     .core_pair_cap            (pair_cap),
     .core_rank                (rank),
+    .core_credit_floor        (credit_floor),
     .core_tile_load_command   (tile_load_command),
     .core_clear_status        (clear_status),
     .core_core_ready          (core_ready),
@@ -392,6 +397,7 @@ module engine
   logic [7:0]                 slice_hist_base_q  [SLICES];
   logic [7:0]                 slice_rank_q       [SLICES];
   logic [TILE_BITS-1:0]       slice_tile_start_q [SLICES];
+  logic [2:0]                 slice_credit_floor_q [SLICES];
   logic [SLICES-1:0]          slice_tile_load_q;
   logic [SLICES-1:0]          slice_clear_q;
   logic                       switch_clear_q;
@@ -406,6 +412,7 @@ module engine
       slice_hist_base_q[s]  <= hist_base;
       slice_rank_q[s]       <= rank;
       slice_tile_start_q[s] <= tile_start;
+      slice_credit_floor_q[s] <= credit_floor;
     end
   end
 
@@ -482,6 +489,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[0]),
     .config_rank          (slice_rank_q[0]),
     .config_tile_start    (slice_tile_start_q[0]),
+    .config_credit_floor  (slice_credit_floor_q[0]),
     .config_tile_load     (slice_tile_load_q[0]),
     .config_clear_status  (slice_clear_q[0]),
     .status_ready         (slice_ready[0]),
@@ -517,6 +525,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[1]),
     .config_rank          (slice_rank_q[1]),
     .config_tile_start    (slice_tile_start_q[1]),
+    .config_credit_floor  (slice_credit_floor_q[1]),
     .config_tile_load     (slice_tile_load_q[1]),
     .config_clear_status  (slice_clear_q[1]),
     .status_ready         (slice_ready[1]),
@@ -552,6 +561,7 @@ module engine
     .config_hist_base     (slice_hist_base_q[2]),
     .config_rank          (slice_rank_q[2]),
     .config_tile_start    (slice_tile_start_q[2]),
+    .config_credit_floor  (slice_credit_floor_q[2]),
     .config_tile_load     (slice_tile_load_q[2]),
     .config_clear_status  (slice_clear_q[2]),
     .status_ready         (slice_ready[2]),
@@ -587,6 +597,7 @@ module engine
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
index 87fcb13..40afcee 100644
--- a/rtl/sparsify_path.sv
+++ b/rtl/sparsify_path.sv
@@ -13,6 +13,7 @@ module sparsify_path
   input  logic [7:0]                           config_hist_base,
   input  logic [TILE_BITS-1:0]                 config_tile_start,
   input  logic                                 config_tile_load,
+  input  logic [2:0]                           config_credit_floor,
   output logic                                 status_ready,
 
   input  logic                                 ingress_valid,
@@ -460,8 +461,17 @@ module sparsify_path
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
 
diff --git a/tb/config_bridge_unit_tb.sv b/tb/config_bridge_unit_tb.sv
index 46d6626..17c063d 100644
--- a/tb/config_bridge_unit_tb.sv
+++ b/tb/config_bridge_unit_tb.sv
@@ -144,6 +144,7 @@ module config_bridge_unit_tb;
     .fabric_hist_base         (fabric_fields.hist_base),
     .fabric_pair_cap          (fabric_fields.pair_cap),
     .fabric_rank              (fabric_fields.rank),
+    .fabric_credit_floor      (3'd2),
     .config_write             (config_write),
     .config_command           (config_command),
     .config_write_done        (config_write_done),
@@ -164,6 +165,7 @@ module config_bridge_unit_tb;
     .core_hist_base           (core_hist_base),
     .core_pair_cap            (core_pair_cap),
     .core_rank                (core_rank),
+    .core_credit_floor        (),
     .core_tile_load_command   (core_tile_load_command),
     .core_clear_status        (core_clear_status),
     .core_core_ready          (core_core_ready),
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
diff --git a/tb/engine_tb.sv b/tb/engine_tb.sv
index c281f05..6d4b260 100644
--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -156,7 +156,8 @@ module engine_tb;
     GRADIENT_CANCEL,
     GRADIENT_SPARSE,
     GRADIENT_HISTOGRAM,
-    GRADIENT_FOLLOW
+    GRADIENT_FOLLOW,
+    GRADIENT_FLOOR
   } gradient_mode_t;
 
   typedef enum int {
@@ -374,6 +375,36 @@ module engine_tb;
 
   // AHB-Lite
   longint         transfer_cycles = 0;
+  longint         floor_transfer_cycles = 0;
+
+  // Credit floor runs. A jam tile gives slice 1 a tile's worth of pairs in
+  // its first beats while the egress is blocked, so the packer fills its
+  // flits and then waits on slice 1 with the jam tile open. Every later word
+  // of the other slices stays in their egress buffers, and slice 0's credit
+  // count is 64 less the words it has sent since. A count tile sends one
+  // pair in each of a chosen number of beats from FLOOR_FIRST_BEAT on, and
+  // values just below the threshold everywhere else. A check tile selects
+  // two lanes of each beat in its windows, whose values show the residuals
+  // written back by the beats that were held.
+  typedef enum int {
+    FLOOR_JAM,
+    FLOOR_COUNT,
+    FLOOR_CHECK
+  } floor_role_t;
+
+  localparam int  EGRESS_WORDS     = 64;
+  localparam int  FLOOR_TILES      = 64;
+  localparam int  FLOOR_WINDOWS    = 2;
+  localparam int  FLOOR_FIRST_BEAT = 16;
+  localparam int  FLOOR_HELD       = 200;
+  localparam int  FLOOR_LONG_HOLD  = 2000;
+  localparam int  FLOOR_GAP        = 100;
+
+  floor_role_t    floor_role   [FLOOR_TILES];
+  int             floor_pairs  [FLOOR_TILES];
+  int             floor_gap    [FLOOR_TILES];
+  int             window_first [FLOOR_TILES][FLOOR_WINDOWS];
+  int             window_last  [FLOOR_TILES][FLOOR_WINDOWS];
 
   // ---------------------------------------------------------------------------
   // Errors and verdict
@@ -515,6 +546,26 @@ module engine_tb;
     return value;
   endfunction
 
+  // Credit floor runs keep the threshold at 2^-7 (15'h3C00)
+  function automatic logic [15:0] residual_cancel(logic [31:0] carried);
+    if (carried[30:0] == 0) begin
+      return 16'h0000;
+    end
+    return {~carried[31], carried[30:16]};
+  endfunction
+
+  function automatic logic [15:0] below_value();
+    return {1'(data_rand(2)), 8'h77, 7'(data_rand(128))};
+  endfunction
+
+  // The sum takes the residual's sign, so it is selected and its BF16 value
+  // depends on the residual
+  function automatic logic [15:0] above_value(logic [31:0] carried);
+    logic sign;
+    sign = (carried[30:0] == 0) ? 1'(data_rand(2)) : carried[31];
+    return {sign, 8'h78, 7'(data_rand(128))};
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Gradients of one tile
   // ---------------------------------------------------------------------------
@@ -731,6 +782,47 @@ module engine_tb;
         end
       end
 
+      // Every residual of these runs is a BF16 value, so each element not
+      // named below is taken back to +0 exactly
+      GRADIENT_FLOOR: begin
+        for (int e = 0; e < TILE_ELEMENTS; e++) begin
+          gradient[e] = residual_cancel(residual[e]);
+        end
+        case (floor_role[k % FLOOR_TILES])
+          FLOOR_JAM: begin
+            for (beat = 0; beat < 8; beat++) begin
+              for (int lane = 0; lane < 8; lane++) begin
+                gradient[beat * 32 + 8 + lane] = big_value();
+              end
+            end
+          end
+          FLOOR_COUNT: begin
+            for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
+              int element;
+              element = element_of(0, offset);
+              beat    = offset >> 3;
+              if ((beat >= FLOOR_FIRST_BEAT) && (beat < FLOOR_FIRST_BEAT + floor_pairs[k % FLOOR_TILES])
+                  && ((offset & 7) == (beat & 7))) begin
+                gradient[element] = big_value();
+              end else if (residual[element] == 0) begin
+                gradient[element] = below_value();
+              end
+            end
+          end
+          default: begin
+            for (int w = 0; w < FLOOR_WINDOWS; w++) begin
+              for (beat = window_first[k % FLOOR_TILES][w]; beat <= window_last[k % FLOOR_TILES][w]; beat++) begin
+                for (int n = 0; n < 2; n++) begin
+                  int element;
+                  element = element_of(0, 8 * beat + (beat + 1 + 2 * n) % 8);
+                  gradient[element] = above_value(residual[element]);
+                end
+              end
+            end
+          end
+        endcase
+      end
+
       // The last beat of a tile keeps 1, 4 or 5 pairs in each slice, so the
       // end marker follows the pair at several positions of the beat
       default: begin
@@ -752,6 +844,9 @@ module engine_tb;
   endfunction
 
   function automatic int host_gap(int k, int beat);
+    if ((gradient_mode == GRADIENT_FLOOR) && (beat == 0)) begin
+      return floor_gap[k % FLOOR_TILES];
+    end
     case (host_gap_mode)
       GAP_SHORT: begin
         if (data_rand(5) == 0) begin
@@ -976,6 +1071,36 @@ module engine_tb;
   // ---------------------------------------------------------------------------
   // Reference of one tile
   // ---------------------------------------------------------------------------
+  // The credit counts of a floor run rest on these pair counts
+  function automatic void check_floor_tile(int k, int slot);
+    int expected [4];
+    int planned;
+    expected = '{0, 0, 0, 0};
+    case (floor_role[k % FLOOR_TILES])
+      FLOOR_JAM:   expected[1] = PAIR_LIMIT;
+      FLOOR_COUNT: expected[0] = floor_pairs[k % FLOOR_TILES];
+      default: begin
+        planned = 0;
+        for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
+          offset_mark[offset] = 1'b0;
+        end
+        for (int w = 0; w < FLOOR_WINDOWS; w++) begin
+          for (int beat = window_first[k % FLOOR_TILES][w]; beat <= window_last[k % FLOOR_TILES][w]; beat++) begin
+            for (int n = 0; n < 2; n++) begin
+              mark_offset(8 * beat + (beat + 1 + 2 * n) % 8, planned, SLICE_OFFSETS);
+            end
+          end
+        end
+        expected[0] = (planned > PAIR_LIMIT) ? PAIR_LIMIT : planned;
+      end
+    endcase
+    for (int s = 0; s < 4; s++) begin
+      if (local_count[slot][s] != expected[s]) begin
+        fail($sformatf("floor run tile %0d: slice %0d has %0d pairs, planned %0d", k, s, local_count[slot][s],
+                       expected[s]));
+      end
+    end
+  endfunction
   function automatic void compute_tile(int k);
     int          slot;
     logic [17:0] tile;
@@ -1046,6 +1171,9 @@ module engine_tb;
         $display("INFO tile %0d slice %0d: threshold %04h, %0d pairs", k, s, threshold, local_count[slot][s]);
       end
     end
+    if (gradient_mode == GRADIENT_FLOOR) begin
+      check_floor_tile(k, slot);
+    end
     estimator = estimator_update(estimator, histogram, core_config);
     estimate_after.push_back(estimator.current);
 
@@ -1652,6 +1780,9 @@ module engine_tb;
             if (write && (address == REG_THRESHOLD_INIT)) begin
               transfer_cycles = cycle - start;
             end
+            if (write && (address == REG_CREDIT_FLOOR)) begin
+              floor_transfer_cycles = cycle - start;
+            end
             @(negedge hclk);
           end
         end
@@ -1723,6 +1854,7 @@ module engine_tb;
     ahb_write(REG_PAIR_CAP, 32'(config_value.pair_cap));
     ahb_write(REG_TARGET_COUNT, 32'(config_value.target_count));
     ahb_write(REG_ESTIMATOR, estimator_word(config_value));
+    ahb_write(REG_CREDIT_FLOOR, 32'(config_value.credit_floor));
     ahb_write(REG_THRESHOLD_INIT, 32'(config_value.threshold_init));
     fabric_config = config_value;
   endtask
@@ -1733,6 +1865,7 @@ module engine_tb;
     check_register(REG_TARGET_COUNT, 32'(config_value.target_count), 32'h0000_7FFF, "TARGET_COUNT");
     check_register(REG_ESTIMATOR, estimator_word(config_value), 32'h00FF_0F07, "ESTIMATOR");
     check_register(REG_THRESHOLD_INIT, 32'(config_value.threshold_init), 32'h0000_7FFF, "THRESHOLD_INIT");
+    check_register(REG_CREDIT_FLOOR, 32'(config_value.credit_floor), 32'hFFFF_FFFF, "CREDIT_FLOOR");
   endtask
 
   // Only exact once the peers have sent every flit of the tiles prepared
@@ -1902,6 +2035,97 @@ module engine_tb;
     wait_drained(prepare_target);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Credit floor runs
+  // ---------------------------------------------------------------------------
+  task automatic set_floor(input int value);
+    ahb_write(REG_CREDIT_FLOOR, 32'(value));
+    fabric_config.credit_floor = 3'(value);
+    core_config.credit_floor   = 3'(value);
+  endtask
+
+  // Waits until the host has been held off for FLOOR_HELD cycles in a row
+  // from now on, or until its beats up to the given total have been taken
+  task automatic floor_wait(input longint beats, output logic held);
+    longint start;
+    int     run;
+    start = cycle;
+    run   = 0;
+    held  = 1'b0;
+    while ((host_beats_total < beats) && !held) begin
+      @(negedge clk);
+      run  = (stall_run > 0) ? run + 1 : 0;
+      held = (run >= FLOOR_HELD);
+      if (cycle - start > 20000) begin
+        fail("floor run neither held nor went through");
+        stop_requested = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  task automatic floor_expect(input longint beats, input logic expected, input string what);
+    logic held;
+    floor_wait(beats, held);
+    if (held != expected) begin
+      fail($sformatf("%s: slice 0 %s at epoch beat %0d", what, held ? "was held" : "went through", epoch_beats));
+    end
+  endtask
+
+  // Beats of the epoch up to the end of tile k
+  function automatic longint tile_end(int k);
+    return epoch_base_beats + longint'((k + 1) * TILE_BEATS);
+  endfunction
+
+  // A hold at beat b of tile k must come before the host has had beat
+  // b + 16 of it: behind the held beat are at most five beats in the
+  // pipeline, eight on slice 0's ingress credits and two in the skid buffer
+  function automatic longint held_by(int k, int beat);
+    return epoch_base_beats + longint'(k * TILE_BEATS + beat + 17);
+  endfunction
+
+  // First beat of count tile k that a floor of 2 or more holds. A beat with
+  // one pair needs the floor and leaves one credit less, so the pairs stop
+  // at floor - 1 credits, or the first beat without a pair waits there.
+  function automatic int held_beat(int k, int floor_value);
+    int pairs;
+    pairs = floor_pairs[k % FLOOR_TILES];
+    if (EGRESS_WORDS + 1 - floor_value < pairs) begin
+      return FLOOR_FIRST_BEAT + EGRESS_WORDS + 1 - floor_value;
+    end
+    return FLOOR_FIRST_BEAT + pairs;
+  endfunction
+
+  // A jam tile and a count tile that leave slice 0 the given credit count,
+  // and a check tile of the beats around the first beat that the count
+  // leaves without its floor
+  task automatic floor_plan(input int count, input logic with_check, input int gap = 0);
+    int k;
+    int held_beat;
+    k         = epoch_tiles_prepared;
+    held_beat = FLOOR_FIRST_BEAT + EGRESS_WORDS - count;
+    floor_role[k % FLOOR_TILES]       = FLOOR_JAM;
+    floor_role[(k + 1) % FLOOR_TILES] = FLOOR_COUNT;
+    floor_role[(k + 2) % FLOOR_TILES] = FLOOR_CHECK;
+    floor_pairs[(k + 1) % FLOOR_TILES] = EGRESS_WORDS - count;
+    for (int n = 0; n < 3; n++) begin
+      floor_gap[(k + n) % FLOOR_TILES] = 0;
+    end
+    floor_gap[(k + 2) % FLOOR_TILES]       = gap;
+    window_first[(k + 2) % FLOOR_TILES][0] = held_beat - 4;
+    window_last[(k + 2) % FLOOR_TILES][0]  = held_beat + 6;
+    window_first[(k + 2) % FLOOR_TILES][1] = 1;
+    window_last[(k + 2) % FLOOR_TILES][1]  = 0;
+    gradient_mode     = GRADIENT_FLOOR;
+    egress_ready_mode = READY_BLOCKED;
+    prepare_tiles(with_check ? 3 : 2);
+  endtask
+
+  task automatic floor_release();
+    egress_ready_mode = READY_ALWAYS;
+    wait_drained(prepare_target);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Figures
   // ---------------------------------------------------------------------------
@@ -2101,11 +2325,14 @@ module engine_tb;
     if (tile_add(18'h3FFFF, 2) != 18'h00001) fail("tile add across the wrap");
   endtask
 
+  // The workload runs at the highest credit floor, which stalls in every
+  // state where a lower one does
   task automatic test_workload();
     engine_config_t config_value;
     watchdog_cycles = 12000;
-    config_value            = random_rank(reset_config());
-    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
+    config_value              = random_rank(reset_config());
+    config_value.tile_start   = 18'(data_rand(TILE_MODULUS));
+    config_value.credit_floor = 3'd7;
     peer_lead = '{0, -24, 40};
     peer_gap  = '{12, 14, 10};
     power_on();
@@ -2203,6 +2430,106 @@ module engine_tb;
       end
     join
     check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after slice 0 stalled alone");
+    test_credit_floor();
+  endtask
+
+  // Every floor value against the credit count on both sides of it: the
+  // count is brought to the floor or just below it, and the field is then
+  // written in mid-traffic so that the held beat goes on or a moving
+  // pipeline is held. Floors 0 and 1 are also tried on an empty pipeline at
+  // a count of 0.
+  task automatic test_credit_floor();
+    engine_config_t config_value;
+    int             k;
+    longint         beats;
+    int             accepted;
+    watchdog_cycles = cycle + 60000;
+
+    // The threshold stays at threshold_init, because no bucket reaches the
+    // target and the candidate is threshold_init itself
+    core_reset_pulse();
+    config_value                = reset_config();
+    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
+    config_value.target_count   = 15'h7FFF;
+    config_value.hist_base      = 8'h78;
+    config_value.credit_floor   = 3'd7;
+    write_config(config_value);
+    check_config(config_value);
+    ahb_write(REG_CREDIT_FLOOR, 32'hFFFF_FFFF);
+    check_register(REG_CREDIT_FLOOR, 32'h0000_0007, 32'hFFFF_FFFF, "CREDIT_FLOOR after a write of all ones");
+    if (floor_transfer_cycles + 8 < transfer_cycles) begin
+      fail($sformatf("a CREDIT_FLOOR write took %0d cycles, a THRESHOLD_INIT write %0d", floor_transfer_cycles,
+                     transfer_cycles));
+    end
+    peer_mode = '{PEER_NONE, PEER_NONE, PEER_NONE};
+    peer_lead = '{0, 0, 0};
+    start_tiles(config_value.tile_start);
+
+    // Floor 7 at 7 credits, then 6 left after the count tile's end marker
+    k = epoch_tiles_prepared;
+    floor_plan(7, 1'b1);
+    floor_expect(tile_end(k + 1), 1'b0, "floor 7 at 7 credits");
+    floor_expect(held_by(k + 2, 0), 1'b1, "floor 7 at 6 credits");
+
+    // The first window beat of the check tile takes two credits at 6, and
+    // the next one waits at 4
+    set_floor(6);
+    floor_expect(held_by(k + 2, 40), 1'b0, "floor 6 at 6 credits");
+    floor_expect(held_by(k + 2, window_first[(k + 2) % FLOOR_TILES][0] + 1), 1'b1, "floor 6 at 4 credits");
+    floor_release();
+
+    // Floor f at f - 1, then f - 1 at f - 1 and at f - 2
+    for (int floor_value = 6; floor_value >= 3; floor_value--) begin
+      k = epoch_tiles_prepared;
+      set_floor(floor_value);
+      floor_plan(floor_value - 1, 1'b1);
+      floor_expect(held_by(k + 1, held_beat(k + 1, floor_value)), 1'b1,
+                   $sformatf("floor %0d at %0d credits", floor_value, floor_value - 1));
+      set_floor(floor_value - 1);
+      floor_expect(tile_end(k + 1), 1'b0, $sformatf("floor %0d at %0d credits", floor_value - 1, floor_value - 1));
+      floor_expect(held_by(k + 2, 0), 1'b1, $sformatf("floor %0d at %0d credits", floor_value - 1, floor_value - 2));
+      floor_release();
+    end
+
+    // Floor 2 at 1 credit held for many cycles, floor 1 written and 2 again
+    // in mid-traffic, then 0 at 1 credit. The check tile comes after a gap,
+    // so the pipeline is empty when the count reaches 0.
+    k = epoch_tiles_prepared;
+    set_floor(2);
+    floor_plan(1, 1'b0);
+    floor_expect(held_by(k + 1, held_beat(k + 1, 2)), 1'b1, "floor 2 at 1 credit");
+    beats = host_beats_total;
+    wait_cycles(FLOOR_LONG_HOLD);
+    if (host_beats_total != beats) begin
+      fail($sformatf("%0d host beats taken while slice 0 was held", host_beats_total - beats));
+    end
+    set_floor(1);
+    floor_expect(beats + 60, 1'b0, "floor 1 at 1 credit");
+    set_floor(2);
+    floor_expect(tile_end(k + 1), 1'b1, "floor 2 written in mid-traffic at 1 credit");
+    accepted = epoch_beats - (k + 1) * TILE_BEATS;
+    window_first[(k + 2) % FLOOR_TILES][1] = accepted - 18;
+    window_last[(k + 2) % FLOOR_TILES][1]  = accepted;
+    floor_gap[(k + 2) % FLOOR_TILES]       = FLOOR_GAP;
+    prepare_tiles(1);
+    set_floor(0);
+    floor_expect(tile_end(k + 1), 1'b0, "floor 0 at 1 credit");
+    floor_expect(held_by(k + 2, 0), 1'b1, "floor 0 at 0 credits");
+
+    // A pipeline that never advances takes no beat from the ingress buffer,
+    // so the host is held after the beats of slice 0's eight ingress credits
+    // and the two rows of its skid buffer
+    accepted = epoch_beats - (k + 2) * TILE_BEATS;
+    if (accepted != 10) begin
+      fail($sformatf("floor 0 at 0 credits held the host after %0d beats of a tile, not 10", accepted));
+    end
+    set_floor(1);
+    wait_cycles(FLOOR_HELD);
+    if (epoch_beats - (k + 2) * TILE_BEATS != accepted) begin
+      fail("floor 1 at 0 credits took more host beats than floor 0");
+    end
+    floor_release();
+    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after the credit floor runs");
   endtask
 
   task automatic test_tile_order();
@@ -2501,7 +2828,8 @@ module engine_tb;
 
   // Threshold 0 selects every lane, so each slice reaches its cap of 63
   // pairs within beats 0 to 7 of a tile. The later beats need an egress
-  // credit only for the end marker and must not hold the host.
+  // credit only for the end marker and must not hold the host. A floor of 1
+  // stalls only at zero credits, as the base revision does.
   task automatic test_pair_burst();
     engine_config_t config_value;
     watchdog_cycles = 12000;
@@ -2513,6 +2841,7 @@ module engine_tb;
     config_value.lower_window   = 4'd15;
     config_value.hist_base      = '0;
     config_value.pair_cap       = 6'd63;
+    config_value.credit_floor   = 3'd1;
     peer_lead = '{-TILE_BEATS, -TILE_BEATS, -TILE_BEATS};
     power_on();
     bring_up(config_value);
@@ -2872,6 +3201,122 @@ module engine_tb;
         sweep_episode(3, delay);
       end
     end
+    test_floor_resets();
+  endtask
+
+  // Reset swept across a CREDIT_FLOOR transfer; kind 0 core, 1 fabric, 2 both
+  task automatic floor_sweep_episode(input int kind, input int delay);
+    logic [2:0]  value;
+    logic [31:0] readback;
+    value = 3'(data_rand(8));
+    if (value == fabric_config.credit_floor) begin
+      value = value ^ 3'd5;
+    end
+    fork
+      ahb_write(REG_CREDIT_FLOOR, 32'(value));
+      begin
+        wait (ahb_hsel && (ahb_htrans == 2'b10));
+        @(negedge clk);
+        repeat (delay) @(negedge clk);
+        case (kind)
+          1: fabric_reset_pulse();
+          2: both_reset_pulse();
+          default: begin
+            core_reset_begin();
+            repeat (RESET_CORE) @(negedge clk);
+            rst_n = 1'b1;
+          end
+        endcase
+        ahb_read(REG_CREDIT_FLOOR, readback, 1'b1);
+      end
+    join
+    if (kind == 0) begin
+      fabric_config.credit_floor = value;
+    end
+    if (readback != 32'(fabric_config.credit_floor)) begin
+      fail($sformatf("reset kind %0d at %0d cycles into a CREDIT_FLOOR transfer: reads %08h, expected %0d", kind,
+                     delay, readback, fabric_config.credit_floor));
+    end
+  endtask
+
+  // Credit floor over each reset alone in mid-traffic and both together,
+  // judged by where slice 0 is held (test_credit_floor)
+  task automatic test_floor_resets();
+    engine_config_t config_value;
+    int             span;
+    int             k;
+    watchdog_cycles = cycle + 60000;
+
+    // Each reset in each cycle of a CREDIT_FLOOR transfer, timed on a write
+    // after the reload
+    core_reset_pulse();
+    wait_cycles(300);
+    set_floor(5);
+    span = int'(floor_transfer_cycles) + 4;
+    $display("INFO a CREDIT_FLOOR write takes %0d core cycles; sweeping %0d start points", floor_transfer_cycles,
+             span);
+    for (int delay = 0; delay < span; delay++) begin
+      floor_sweep_episode(0, delay);
+      floor_sweep_episode(1, delay);
+      if (delay % 2 == 0) begin
+        floor_sweep_episode(2, delay);
+      end
+    end
+
+    // Fabric reset alone while floor 6 holds slice 0 at 5 credits; the
+    // reset value 2 then reaches the core with no write, and the count tile
+    // goes through down to 2 credits
+    core_reset_pulse();
+    config_value              = reset_config();
+    config_value.credit_floor = 3'd6;
+    write_config(config_value);
+    core_config = fabric_config;
+    peer_mode   = '{PEER_NONE, PEER_NONE, PEER_NONE};
+    peer_lead   = '{0, 0, 0};
+    peer_gap    = '{6, 6, 6};
+    start_tiles(18'(data_rand(TILE_MODULUS)));
+    k = epoch_tiles_prepared;
+    floor_plan(2, 1'b0);
+    floor_expect(held_by(k + 1, held_beat(k + 1, 6)), 1'b1, "floor 6 at 5 credits before a fabric reset");
+    fabric_reset_pulse();
+    check_register(REG_CREDIT_FLOOR, 32'h0000_0002, 32'hFFFF_FFFF, "CREDIT_FLOOR after a fabric reset", 1'b1);
+    floor_expect(tile_end(k + 1), 1'b0, "reset value after a fabric reset at 2 credits");
+    floor_release();
+
+    // Core reset alone in mid-traffic with floor 6 written; the reload
+    // keeps it, and a write of 5 in mid-traffic lets the held beat go on
+    set_floor(6);
+    gradient_mode = GRADIENT_NORMAL;
+    peer_mode     = '{PEER_CAP, PEER_LIGHT, PEER_RANDOM};
+    prepare_tiles(2);
+    wait_host_beats(host_beats_total + 300);
+    core_reset_pulse();
+    check_register(REG_CREDIT_FLOOR, 32'h0000_0006, 32'hFFFF_FFFF, "CREDIT_FLOOR after a core reset", 1'b1);
+    wait_cycles(300);
+    peer_mode = '{PEER_NONE, PEER_NONE, PEER_NONE};
+    start_tiles(tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100)));
+    k = epoch_tiles_prepared;
+    floor_plan(5, 1'b0);
+    floor_expect(held_by(k + 1, held_beat(k + 1, 6)), 1'b1, "floor 6 after a core reset at 5 credits");
+    set_floor(5);
+    floor_expect(tile_end(k + 1), 1'b0, "floor 5 written in mid-traffic at 5 credits");
+    floor_release();
+
+    // Both resets in mid-traffic; the reset value holds slice 0 at 1 credit
+    gradient_mode = GRADIENT_NORMAL;
+    peer_mode     = '{PEER_CAP, PEER_LIGHT, PEER_RANDOM};
+    prepare_tiles(1);
+    wait_host_beats(host_beats_total + 200);
+    both_reset_pulse();
+    check_register(REG_CREDIT_FLOOR, 32'h0000_0002, 32'hFFFF_FFFF, "CREDIT_FLOOR after both resets", 1'b1);
+    core_config = fabric_config;
+    peer_mode   = '{PEER_NONE, PEER_NONE, PEER_NONE};
+    start_tiles(tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100)));
+    k = epoch_tiles_prepared;
+    floor_plan(1, 1'b0);
+    floor_expect(held_by(k + 1, held_beat(k + 1, 2)), 1'b1, "reset value after both resets at 1 credit");
+    floor_release();
+    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after the floor resets");
   endtask
 
   task automatic test_special();
@@ -3049,6 +3494,7 @@ module engine_tb;
     config_value.lower_window   = 4'd15;
     config_value.hist_base      = 8'h80;
     config_value.pair_cap       = 6'd2;
+    config_value.credit_floor   = 3'd0;
     gradient_mode     = GRADIENT_FIRST_BEAT;
     first_beat_lanes  = lanes;
     peer_mode         = '{PEER_FEW, PEER_FEW, PEER_FEW};
diff --git a/tb/engine_tb_pkg.sv b/tb/engine_tb_pkg.sv
index 6051a7c..982f3a1 100644
--- a/tb/engine_tb_pkg.sv
+++ b/tb/engine_tb_pkg.sv
@@ -28,6 +28,7 @@ package engine_tb_pkg;
   localparam logic [31:0] REG_ESTIMATOR         = 32'h14;
   localparam logic [31:0] REG_PAIR_CAP          = 32'h18;
   localparam logic [31:0] REG_RANK              = 32'h1C;
+  localparam logic [31:0] REG_CREDIT_FLOOR      = 32'h20;
   localparam logic [31:0] REG_STATUS            = 32'h40;
   localparam logic [31:0] REG_CURRENT_TILE      = 32'h44;
   localparam logic [31:0] REG_CURRENT_THRESHOLD = 32'h48;
@@ -50,6 +51,7 @@ package engine_tb_pkg;
     logic [1:0]  rank_peer0;
     logic [1:0]  rank_peer1;
     logic [1:0]  rank_peer2;
+    logic [2:0]  credit_floor;
   } engine_config_t;
 
   function automatic engine_config_t reset_config();
@@ -65,6 +67,7 @@ package engine_tb_pkg;
     config_value.rank_peer0     = 2'd1;
     config_value.rank_peer1     = 2'd2;
     config_value.rank_peer2     = 2'd3;
+    config_value.credit_floor   = 3'd2;
     return config_value;
   endfunction
 
diff --git a/tb/slice_pairs_tb.sv b/tb/slice_pairs_tb.sv
index 6dad80b..7971777 100644
--- a/tb/slice_pairs_tb.sv
+++ b/tb/slice_pairs_tb.sv
@@ -75,6 +75,7 @@ module slice_pairs_tb;
     .config_rank          (RANK_RESET),
     .config_tile_start    (TILE_START),
     .config_tile_load     (config_tile_load),
+    .config_credit_floor  (CREDIT_FLOOR_RESET),
     .config_clear_status  (1'b0),
     .status_ready         (status_ready),
     .status_stale_drop    (status_stale_drop),
diff --git a/tb/slice_unit_tb.sv b/tb/slice_unit_tb.sv
index 1158b1d..5819a44 100644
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
@@ -252,6 +254,7 @@ module slice_unit_tb;
   int                        pop_percent;
   int                        gradient_style;
   int                        tile_cap;
+  logic [2:0]                tile_floor;
   logic [THRESHOLD_BITS-1:0] tile_threshold;
   logic [TILE_BITS-1:0]      tile_number;
 
@@ -261,6 +264,7 @@ module slice_unit_tb;
     pop_percent    = 100;
     gradient_style = 0;
     tile_cap       = 63;
+    tile_floor     = 3'd2;
     tile_threshold = 15'h3F80;
     case (index)
       0: begin
@@ -269,18 +273,22 @@ module slice_unit_tb;
         gradient_style = 3;
         gap_percent    = 30;
         tile_cap       = 5;
+        tile_floor     = 3'd0;
         tile_threshold = 15'h4100;
       end
       2, 3, 4: begin
         drain_percent  = 3;
+        tile_floor     = (index == 2) ? 3'd7 : (index == 3) ? 3'd3 : 3'd0;
         tile_threshold = 15'h3F00;
       end
       5, 6, 7: begin
         pop_percent    = 2;
+        tile_floor     = (index == 5) ? 3'd1 : (index == 6) ? 3'd5 : 3'd6;
         tile_threshold = 15'h3E00;
       end
       8: begin
         tile_cap    = 0;
+        tile_floor  = 3'd4;
         gap_percent = 10;
       end
       9: begin
@@ -295,6 +303,7 @@ module slice_unit_tb;
         drain_percent  = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : $urandom_range(5, 100);
         pop_percent    = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : $urandom_range(5, 100);
         tile_cap       = $urandom_range(0, 63);
+        tile_floor     = 3'($urandom_range(0, 7));
         tile_threshold = 15'($urandom_range(15'h3D00, 15'h4000));
       end
     endcase
@@ -329,7 +338,8 @@ module slice_unit_tb;
 
         if (beat_index == 0) begin
           choose_scenario(tile_index);
-          config_pair_cap <= 6'(tile_cap);
+          config_pair_cap     <= 6'(tile_cap);
+          config_credit_floor <= tile_floor;
         end
         for (int l = 0; l < LANES; l++) begin
           data[16*l +: 16] = random_gradient(gradient_style, beat_index);
@@ -511,6 +521,52 @@ module slice_unit_tb;
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Credit floor
+  // ---------------------------------------------------------------------------
+  // The advance of a cycle is decided in the cycle before, on the floor of
+  // that cycle. The pipeline never advances in a cycle whose registered
+  // credit count is below that floor, and a held pipeline whose beat the
+  // other rules let through goes on exactly in the first cycle whose
+  // registered count reaches it.
+  int   floor_errors;
+  int   floor_holds [8];
+  logic held_q;
+  logic others_ready_q;
+  int   floor_limit_q;
+  logic others_ready;
+
+  function automatic int floor_limit(logic [2:0] value);
+    return (value == 3'd0) ? 1 : int'(value);
+  endfunction
+
+  assign others_ready = !dut.credit_estimate[7] && (dut.credit_estimate[6:0] >= 7'(dut.next_words))
+                        && !dut.queue_room[9] && (dut.queue_room[8:0] >= 9'(dut.next_words));
+
+  always @(posedge clk) begin
+    if (rst) begin
+      held_q         <= 1'b0;
+      others_ready_q <= 1'b0;
+      floor_limit_q  <= 1;
+    end else begin
+      if (dut.advance_q && (int'(dut.u_credit_counter.credits_q) < floor_limit_q)) begin
+        floor_errors++;
+        $error("advance at %0d credits below floor %0d", dut.u_credit_counter.credits_q, floor_limit_q);
+      end
+      if (held_q && others_ready_q && (dut.advance_q != (int'(dut.u_credit_counter.credits_q) >= floor_limit_q))) begin
+        floor_errors++;
+        $error("held pipeline at %0d credits and floor %0d: advance %0d", dut.u_credit_counter.credits_q,
+               floor_limit_q, dut.advance_q);
+      end
+      if (others_ready && !dut.advance_next) begin
+        floor_holds[config_credit_floor]++;
+      end
+      held_q         <= !dut.advance_q;
+      others_ready_q <= others_ready;
+      floor_limit_q  <= floor_limit(config_credit_floor);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
@@ -536,6 +592,8 @@ module slice_unit_tb;
     hazard_cycles     = 0;
     stall_cycles      = 0;
     held_writes       = 0;
+    floor_errors      = 0;
+    for (int v = 0; v < 8; v++) floor_holds[v] = 0;
     latency           = 1000;
     gap_percent       = 0;
     drain_percent     = 100;
@@ -550,7 +608,8 @@ module slice_unit_tb;
     config_hist_base  = 8'h70;
     config_tile_start = 18'h3FFFC;
     config_tile_load  = 1'b0;
-    ingress_data      = '0;
+    config_credit_floor = 3'd2;
+    ingress_data        = '0;
     ingress_last      = 1'b0;
     threshold_value   = '0;
     tile_number       = 18'h3FFFC;
@@ -581,6 +640,14 @@ module slice_unit_tb;
              ready_cycle, stall_cycles, held_writes);
     $display("sparsify_path: tile 0 took %0d cycles for 512 beats, fewest cycles from issue to a pair %0d",
              last_beat_cycle - first_beat_cycle + 1, latency);
+    $display("sparsify_path: cycles held by the credit floor alone, floor 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
+             floor_holds[0], floor_holds[1], floor_holds[2], floor_holds[3], floor_holds[4], floor_holds[5],
+             floor_holds[6], floor_holds[7]);
+    if ((floor_holds[0] + floor_holds[2] + floor_holds[3] + floor_holds[7]) == 0) begin
+      errors++;
+      $display("ERROR the credit floor never held the pipeline on its own");
+    end
+    errors = errors + floor_errors;
     $display("sparsify_path: %0d residual row bank hazards, %0d errors", hazard_cycles, errors);
     $display("%0d passed, %0d failed", (errors == 0 && hazard_cycles == 0) ? 1 : 0,
              (errors == 0 && hazard_cycles == 0) ? 0 : 1);
