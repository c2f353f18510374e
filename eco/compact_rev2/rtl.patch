--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -16,6 +16,9 @@
   output logic         applied_tx_invert,
   output logic [7:0]   applied_w16,
   output logic [7:0]   applied_w64,
+  output logic         applied_split_weights,
+  output logic [7:0]   applied_w16_y,
+  output logic [7:0]   applied_w64_y,
   output logic [255:0] applied_pattern,
   input  logic         apply_busy,
   input  logic         status_configured,
@@ -43,6 +46,9 @@
   logic         staged_tx_invert;
   logic [7:0]   staged_w16;
   logic [7:0]   staged_w64;
+  logic         staged_split_weights;
+  logic [7:0]   staged_w16_y;
+  logic [7:0]   staged_w64_y;
   logic [31:0]  staged_pattern [8];
 
   // address decode
@@ -72,6 +78,9 @@
       staged_tx_invert <= 1'b0;
       staged_w16 <= 8'd0;
       staged_w64 <= 8'd0;
+      staged_split_weights <= 1'b0;
+      staged_w16_y <= 8'd0;
+      staged_w64_y <= 8'd0;
       for (int n = 0; n < 8; n++) begin
         staged_pattern[n] <= 32'd0;
       end
@@ -81,10 +90,13 @@
         staged_tx_enable <= pwdata[1];
         staged_rx_invert <= pwdata[2];
         staged_tx_invert <= pwdata[3];
+        staged_split_weights <= pwdata[4];
       end
       if (select_weights) begin
         staged_w16 <= pwdata[7:0];
         staged_w64 <= pwdata[15:8];
+        staged_w16_y <= pwdata[23:16];
+        staged_w64_y <= pwdata[31:24];
       end
       for (int n = 0; n < 8; n++) begin
         if (select_pattern && paddr[4:2] == 3'(n)) begin
@@ -103,6 +115,9 @@
       applied_tx_invert <= 1'b0;
       applied_w16 <= 8'd0;
       applied_w64 <= 8'd0;
+      applied_split_weights <= 1'b0;
+      applied_w16_y <= 8'd0;
+      applied_w64_y <= 8'd0;
       applied_pattern <= '0;
     end else if (apply_start) begin
       applied_rx_enable <= staged_rx_enable;
@@ -111,6 +126,9 @@
       applied_tx_invert <= staged_tx_invert;
       applied_w16 <= staged_w16;
       applied_w64 <= staged_w64;
+      applied_split_weights <= staged_split_weights;
+      applied_w16_y <= staged_w16_y;
+      applied_w64_y <= staged_w64_y;
       for (int n = 0; n < 8; n++) begin
         applied_pattern[32 * n +: 32] <= staged_pattern[n];
       end
@@ -121,10 +139,10 @@
   always_comb begin
     read_value = 32'd0;
     if (select_control) begin
-      read_value[3:0] = {staged_tx_invert, staged_rx_invert, staged_tx_enable, staged_rx_enable};
+      read_value[4:0] = {staged_split_weights, staged_tx_invert, staged_rx_invert, staged_tx_enable, staged_rx_enable};
     end
     if (select_weights) begin
-      read_value[15:0] = {staged_w64, staged_w16};
+      read_value = {staged_w64_y, staged_w16_y, staged_w64, staged_w16};
     end
     if (select_apply) begin
       read_value[0] = apply_busy;
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -8,6 +8,9 @@
   input  logic         applied_tx_invert,
   input  logic [7:0]   applied_w16,
   input  logic [7:0]   applied_w64,
+  input  logic         applied_split_weights,
+  input  logic [7:0]   applied_w16_y,
+  input  logic [7:0]   applied_w64_y,
   input  logic [255:0] applied_pattern,
   output logic         apply_busy,
   output logic         status_configured,
@@ -34,7 +37,15 @@
   output logic [13:0]  cfg_k64_4,
   output logic [14:0]  cfg_k64_6,
   output logic [15:0]  cfg_k64_10,
-  output logic [15:0]  cfg_k64_12
+  output logic [15:0]  cfg_k64_12,
+  output logic [7:0]   cfg_w16_y,
+  output logic [7:0]   cfg_w64_y,
+  output logic [13:0]  cfg_k16_y,
+  output logic [12:0]  cfg_k64_2_y,
+  output logic [13:0]  cfg_k64_4_y,
+  output logic [14:0]  cfg_k64_6_y,
+  output logic [15:0]  cfg_k64_10_y,
+  output logic [15:0]  cfg_k64_12_y
 );
 
   logic        request;
@@ -133,6 +144,12 @@
     cfg_w64 <= applied_w64;
   end
 
+  // the y weights are the x weights unless split_weights is set
+  always_ff @(posedge shadow_clk) begin
+    cfg_w16_y <= applied_split_weights ? applied_w16_y : applied_w16;
+    cfg_w64_y <= applied_split_weights ? applied_w64_y : applied_w64;
+  end
+
   // receive inversion loads with the weights, on the ungated clock so that a
   // spare flop can hold it
   always_ff @(posedge clk) begin
@@ -170,6 +187,15 @@
     cfg_k64_12 <= 16'({cfg_w64, 7'd0}) + 16'({cfg_w64, 6'd0});
   end
 
+  always_ff @(posedge constant_clk) begin
+    cfg_k16_y <= 14'({cfg_w16_y, 5'd0}) + 14'({cfg_w16_y, 3'd0});
+    cfg_k64_2_y <= {cfg_w64_y, 5'd0};
+    cfg_k64_4_y <= {cfg_w64_y, 6'd0};
+    cfg_k64_6_y <= 15'({cfg_w64_y, 6'd0}) + 15'({cfg_w64_y, 5'd0});
+    cfg_k64_10_y <= 16'({cfg_w64_y, 7'd0}) + 16'({cfg_w64_y, 5'd0});
+    cfg_k64_12_y <= 16'({cfg_w64_y, 7'd0}) + 16'({cfg_w64_y, 6'd0});
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       cfg_configured <= 1'b0;
--- a/rtl/mdm_slice.sv
+++ b/rtl/mdm_slice.sv
@@ -65,6 +65,9 @@
   logic         applied_tx_invert;
   logic [7:0]   applied_w16;
   logic [7:0]   applied_w64;
+  logic         applied_split_weights;
+  logic [7:0]   applied_w16_y;
+  logic [7:0]   applied_w64_y;
   logic [255:0] applied_pattern;
   logic         apply_busy;
   logic         status_configured;
@@ -86,6 +89,14 @@
   logic [14:0]  cfg_k64_6;
   logic [15:0]  cfg_k64_10;
   logic [15:0]  cfg_k64_12;
+  logic [7:0]   cfg_w16_y;
+  logic [7:0]   cfg_w64_y;
+  logic [13:0]  cfg_k16_y;
+  logic [12:0]  cfg_k64_2_y;
+  logic [13:0]  cfg_k64_4_y;
+  logic [14:0]  cfg_k64_6_y;
+  logic [15:0]  cfg_k64_10_y;
+  logic [15:0]  cfg_k64_12_y;
 
   logic         rx_aligned;
   logic         tx_running;
@@ -109,6 +120,9 @@
     .applied_tx_invert (applied_tx_invert),
     .applied_w16       (applied_w16),
     .applied_w64       (applied_w64),
+    .applied_split_weights (applied_split_weights),
+    .applied_w16_y     (applied_w16_y),
+    .applied_w64_y     (applied_w64_y),
     .applied_pattern   (applied_pattern),
     .apply_busy        (apply_busy),
     .status_configured (status_configured),
@@ -127,6 +141,9 @@
     .applied_tx_invert (applied_tx_invert),
     .applied_w16       (applied_w16),
     .applied_w64       (applied_w64),
+    .applied_split_weights (applied_split_weights),
+    .applied_w16_y     (applied_w16_y),
+    .applied_w64_y     (applied_w64_y),
     .applied_pattern   (applied_pattern),
     .apply_busy        (apply_busy),
     .status_configured (status_configured),
@@ -152,7 +169,15 @@
     .cfg_k64_4         (cfg_k64_4),
     .cfg_k64_6         (cfg_k64_6),
     .cfg_k64_10        (cfg_k64_10),
-    .cfg_k64_12        (cfg_k64_12)
+    .cfg_k64_12        (cfg_k64_12),
+    .cfg_w16_y         (cfg_w16_y),
+    .cfg_w64_y         (cfg_w64_y),
+    .cfg_k16_y         (cfg_k16_y),
+    .cfg_k64_2_y       (cfg_k64_2_y),
+    .cfg_k64_4_y       (cfg_k64_4_y),
+    .cfg_k64_6_y       (cfg_k64_6_y),
+    .cfg_k64_10_y      (cfg_k64_10_y),
+    .cfg_k64_12_y      (cfg_k64_12_y)
   );
 
   // receive capture and control
@@ -183,6 +208,14 @@
   logic [14:0]           beat_k64_6;
   logic [15:0]           beat_k64_10;
   logic [15:0]           beat_k64_12;
+  logic [7:0]            beat_w16_y;
+  logic [7:0]            beat_w64_y;
+  logic [13:0]           beat_k16_y;
+  logic [12:0]           beat_k64_2_y;
+  logic [13:0]           beat_k64_4_y;
+  logic [14:0]           beat_k64_6_y;
+  logic [15:0]           beat_k64_10_y;
+  logic [15:0]           beat_k64_12_y;
   logic [PLACE_BITS-1:0] place_select;
   logic [4:0]            beat_pairs;
   logic                  beat_valid;
@@ -212,6 +245,14 @@
     .cfg_k64_6         (cfg_k64_6),
     .cfg_k64_10        (cfg_k64_10),
     .cfg_k64_12        (cfg_k64_12),
+    .cfg_w16_y         (cfg_w16_y),
+    .cfg_w64_y         (cfg_w64_y),
+    .cfg_k16_y         (cfg_k16_y),
+    .cfg_k64_2_y       (cfg_k64_2_y),
+    .cfg_k64_4_y       (cfg_k64_4_y),
+    .cfg_k64_6_y       (cfg_k64_6_y),
+    .cfg_k64_10_y      (cfg_k64_10_y),
+    .cfg_k64_12_y      (cfg_k64_12_y),
     .stream_empty      (stream_empty),
     .fill_half         (fill_half),
     .half_busy         (half_busy),
@@ -225,6 +266,14 @@
     .beat_k64_6        (beat_k64_6),
     .beat_k64_10       (beat_k64_10),
     .beat_k64_12       (beat_k64_12),
+    .beat_w16_y        (beat_w16_y),
+    .beat_w64_y        (beat_w64_y),
+    .beat_k16_y        (beat_k16_y),
+    .beat_k64_2_y      (beat_k64_2_y),
+    .beat_k64_4_y      (beat_k64_4_y),
+    .beat_k64_6_y      (beat_k64_6_y),
+    .beat_k64_10_y     (beat_k64_10_y),
+    .beat_k64_12_y     (beat_k64_12_y),
     .place_select      (place_select),
     .beat_pairs        (beat_pairs),
     .beat_valid        (beat_valid),
@@ -246,21 +295,22 @@
     );
   end
 
+  // even lanes carry polarization x and odd lanes y
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     demap_lane u_lane (
       .clk         (lane_clk[lane/4]),
       .test_enable (scan_en),
       .sample      (capture_data[16*lane +: 16]),
-      .weight16    (beat_w16),
-      .weight64    (beat_w64),
+      .weight16    (lane % 2 == 1 ? beat_w16_y : beat_w16),
+      .weight64    (lane % 2 == 1 ? beat_w64_y : beat_w64),
       .invert_q    (beat_rx_invert),
       .format      (beat_format[lane]),
-      .k16         (beat_k16),
-      .k64_2       (beat_k64_2),
-      .k64_4       (beat_k64_4),
-      .k64_6       (beat_k64_6),
-      .k64_10      (beat_k64_10),
-      .k64_12      (beat_k64_12),
+      .k16         (lane % 2 == 1 ? beat_k16_y : beat_k16),
+      .k64_2       (lane % 2 == 1 ? beat_k64_2_y : beat_k64_2),
+      .k64_4       (lane % 2 == 1 ? beat_k64_4_y : beat_k64_4),
+      .k64_6       (lane % 2 == 1 ? beat_k64_6_y : beat_k64_6),
+      .k64_10      (lane % 2 == 1 ? beat_k64_10_y : beat_k64_10),
+      .k64_12      (lane % 2 == 1 ? beat_k64_12_y : beat_k64_12),
       .llr         (lane_llr[24*lane +: 24])
     );
   end
--- a/rtl/rx_control.sv
+++ b/rtl/rx_control.sv
@@ -18,6 +18,14 @@
   input  logic [14:0]                    cfg_k64_6,
   input  logic [15:0]                    cfg_k64_10,
   input  logic [15:0]                    cfg_k64_12,
+  input  logic [7:0]                     cfg_w16_y,
+  input  logic [7:0]                     cfg_w64_y,
+  input  logic [13:0]                    cfg_k16_y,
+  input  logic [12:0]                    cfg_k64_2_y,
+  input  logic [13:0]                    cfg_k64_4_y,
+  input  logic [14:0]                    cfg_k64_6_y,
+  input  logic [15:0]                    cfg_k64_10_y,
+  input  logic [15:0]                    cfg_k64_12_y,
   input  logic                           stream_empty,
   input  logic                           fill_half,
   input  logic [1:0]                     half_busy,
@@ -31,6 +39,14 @@
   output logic [14:0]                    beat_k64_6,
   output logic [15:0]                    beat_k64_10,
   output logic [15:0]                    beat_k64_12,
+  output logic [7:0]                     beat_w16_y,
+  output logic [7:0]                     beat_w64_y,
+  output logic [13:0]                    beat_k16_y,
+  output logic [12:0]                    beat_k64_2_y,
+  output logic [13:0]                    beat_k64_4_y,
+  output logic [14:0]                    beat_k64_6_y,
+  output logic [15:0]                    beat_k64_10_y,
+  output logic [15:0]                    beat_k64_12_y,
   output logic [LANES*(LANES+1)/2-1:0]   place_select,
   output logic [4:0]                     beat_pairs,
   output logic                           beat_valid,
@@ -77,6 +93,8 @@
   // weights adopted at the marker
   logic [7:0] adopted_w16;
   logic [7:0] adopted_w64;
+  logic [7:0] adopted_w16_y;
+  logic [7:0] adopted_w64_y;
 
   logic weight_clk;
   logic constant_clk;
@@ -93,9 +111,16 @@
     adopted_w64 <= cfg_w64;
   end
 
+  always_ff @(posedge weight_clk) begin
+    adopted_w16_y <= cfg_w16_y;
+    adopted_w64_y <= cfg_w64_y;
+  end
+
   // a discarded marker beat may take the new weights, since its products are never used
   assign beat_w16 = capture_frame ? cfg_w16 : adopted_w16;
   assign beat_w64 = capture_frame ? cfg_w64 : adopted_w64;
+  assign beat_w16_y = capture_frame ? cfg_w16_y : adopted_w16_y;
+  assign beat_w64_y = capture_frame ? cfg_w64_y : adopted_w64_y;
 
   // inversion adopted with the weights, on the ungated clock for a spare flop
   logic adopted_rx_invert;
@@ -127,6 +152,15 @@
     beat_k64_12 <= cfg_k64_12;
   end
 
+  always_ff @(posedge constant_clk) begin
+    beat_k16_y <= cfg_k16_y;
+    beat_k64_2_y <= cfg_k64_2_y;
+    beat_k64_4_y <= cfg_k64_4_y;
+    beat_k64_6_y <= cfg_k64_6_y;
+    beat_k64_10_y <= cfg_k64_10_y;
+    beat_k64_12_y <= cfg_k64_12_y;
+  end
+
   // slot sequencer
   logic [LANES*6-1:0] lane_offset;
   logic [5:0]         step_total;
