# ------------------------------------------------------------------------------
# rtl.patch   ECO 2: edge flag into result bit 16
# ------------------------------------------------------------------------------

--- a/rtl/parana_rpd.v
+++ b/rtl/parana_rpd.v
@@ -187,12 +187,15 @@
     wire        weight_valid;
     wire [15:0] weight;
     wire [5:0]  weight_offset;
+    wire        peak_valid;
+    wire        edge_flag;
 
     rpd_readback u_readback (
         .clk            (clk),
         .rst_n          (clk_rst_n),
         .scan_en        (scan_en),
         .start          (readback_start),
+        .peak_valid     (peak_valid),
         .peak_index     (peak_index),
         .tracked        (frame_tracked),
         .pitch_start    (frame_pitch_start),
@@ -206,7 +209,8 @@
         .weight_valid   (weight_valid),
         .weight         (weight),
         .weight_offset  (weight_offset),
-        .done           (readback_done)
+        .done           (readback_done),
+        .edge_flag      (edge_flag)
     );
 
     // Fit
@@ -234,7 +238,6 @@
 
     // Tracker
     wire        track_update;
-    wire        peak_valid;
     wire        track_enable;
     wire [2:0]  filter_shift;
     wire [3:0]  lost_limit;
@@ -287,6 +290,7 @@
         .pitch          (pitch_estimate),
         .roll           (roll_estimate),
         .count          (result_count),
+        .edge_flag      (edge_flag),
         .status_tracked (tracked),
         .status_lost    (lost_count),
         .plane_valid    (plane_valid),
--- a/rtl/rpd_readback.v
+++ b/rtl/rpd_readback.v
@@ -7,6 +7,7 @@
     input  wire         rst_n,
     input  wire         scan_en,
     input  wire         start,
+    input  wire         peak_valid,
     input  wire [13:0]  peak_index,
     input  wire         tracked,
     input  wire [4:0]   pitch_start,
@@ -20,7 +21,8 @@
     output reg          weight_valid,
     output reg  [15:0]  weight,
     output reg  [5:0]   weight_offset,
-    output reg          done
+    output reg          done,
+    output reg          edge_flag
 );
 
     localparam [1:0] KIND_COUNT = 2'd1;
@@ -59,6 +61,40 @@
     wire       in_window     = (window_offset < 6'd8);
     wire       in_range      = ~pitch[5] & ~roll[3] & ~height[6] & (in_window | ~tracked);
 
+    // Edge flag
+    // Decided from the peak alone, so that the flag needs no state of the
+    // walk. A valid peak in tracked mode lies inside the voted window, since
+    // no other bin holds a vote, so the window's edges are the offsets 0 and
+    // 7 from pitch_start, which the low three bits tell apart.
+    wire [4:0] peak_pitch      = peak_index[13:9];
+    wire [2:0] peak_roll       = peak_index[8:6];
+    wire [5:0] peak_height     = peak_index[5:0];
+    wire [2:0] window_position = peak_pitch[2:0] - pitch_start[2:0];
+
+    // Each face is registered on its own and the flag a cycle later, so that
+    // a metal-only change can spread the logic over spare clusters 250 um
+    // apart. The result takes the flag long after the peak settles.
+    reg pitch_face;
+    reg roll_face;
+    reg height_face;
+    reg window_edge;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pitch_face  <= 1'b0;
+            roll_face   <= 1'b0;
+            height_face <= 1'b0;
+            window_edge <= 1'b0;
+            edge_flag   <= 1'b0;
+        end else begin
+            pitch_face  <= (peak_pitch == 5'd0) | (peak_pitch == 5'd31);
+            roll_face   <= (peak_roll == 3'd0) | (peak_roll == 3'd7);
+            height_face <= (peak_height == 6'd0) | (peak_height == 6'd63);
+            window_edge <= tracked & ((window_position == 3'd0) | (window_position == 3'd7));
+            edge_flag   <= peak_valid & (pitch_face | roll_face | height_face | window_edge);
+        end
+    end
+
     // Request
     reg  [3:0] outstanding;
     wire [1:0] owner          = pitch[1:0];
--- a/rtl/rpd_result.v
+++ b/rtl/rpd_result.v
@@ -14,6 +14,7 @@
     input  wire [12:0]  pitch,
     input  wire [10:0]  roll,
     input  wire [15:0]  count,
+    input  wire         edge_flag,
     input  wire         status_tracked,
     input  wire [3:0]   status_lost,
     output reg          plane_valid,
@@ -54,7 +55,10 @@
     );
 
     // Result and counters
+    // Bit 16 of the gated word stays 0, and result_edge takes its place.
+    /* verilator lint_off UNUSEDSIGNAL */
     reg [63:0] result;
+    /* verilator lint_on UNUSEDSIGNAL */
     reg [31:0] frame_count;
     reg [31:0] no_plane_count;
     reg        snapshot_tracked;
@@ -77,13 +81,28 @@
         end
     end
 
-    assign plane_data = result;
+    // Edge bit
+    // Clocked by clk with its own enable rather than by the gated clock, so
+    // that it maps onto a spare flip-flop, which sits behind no clock gate.
+    reg result_edge;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            result_edge <= 1'b0;
+        end else if (load) begin
+            result_edge <= edge_flag;
+        end
+    end
+
+    wire [63:0] result_word = {result[63:17], result_edge, result[15:0]};
+
+    assign plane_data = result_word;
 
     // Status words for registers 0x10 to 0x14
     assign status_words[31:0]    = {24'd0, snapshot_lost, 3'd0, snapshot_tracked};
     assign status_words[63:32]   = frame_count;
     assign status_words[95:64]   = no_plane_count;
     assign status_words[127:96]  = result[63:32];
-    assign status_words[159:128] = result[31:0];
+    assign status_words[159:128] = result_word[31:0];
 
 endmodule
