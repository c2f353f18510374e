diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 0ac6613..943622b 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -12,6 +12,8 @@ module apb_regs (
   output logic         apply_start,
   output logic         applied_rx_enable,
   output logic         applied_tx_enable,
+  output logic         applied_rx_invert,
+  output logic         applied_tx_invert,
   output logic [7:0]   applied_w16,
   output logic [7:0]   applied_w64,
   output logic [255:0] applied_pattern,
@@ -37,6 +39,8 @@ module apb_regs (
 
   logic         staged_rx_enable;
   logic         staged_tx_enable;
+  logic         staged_rx_invert;
+  logic         staged_tx_invert;
   logic [7:0]   staged_w16;
   logic [7:0]   staged_w64;
   logic [31:0]  staged_pattern [8];
@@ -64,6 +68,8 @@ module apb_regs (
     if (apb_reset) begin
       staged_rx_enable <= 1'b0;
       staged_tx_enable <= 1'b0;
+      staged_rx_invert <= 1'b0;
+      staged_tx_invert <= 1'b0;
       staged_w16 <= 8'd0;
       staged_w64 <= 8'd0;
       for (int n = 0; n < 8; n++) begin
@@ -73,6 +79,8 @@ module apb_regs (
       if (select_control) begin
         staged_rx_enable <= pwdata[0];
         staged_tx_enable <= pwdata[1];
+        staged_rx_invert <= pwdata[2];
+        staged_tx_invert <= pwdata[3];
       end
       if (select_weights) begin
         staged_w16 <= pwdata[7:0];
@@ -91,12 +99,16 @@ module apb_regs (
     if (apb_reset) begin
       applied_rx_enable <= 1'b0;
       applied_tx_enable <= 1'b0;
+      applied_rx_invert <= 1'b0;
+      applied_tx_invert <= 1'b0;
       applied_w16 <= 8'd0;
       applied_w64 <= 8'd0;
       applied_pattern <= '0;
     end else if (apply_start) begin
       applied_rx_enable <= staged_rx_enable;
       applied_tx_enable <= staged_tx_enable;
+      applied_rx_invert <= staged_rx_invert;
+      applied_tx_invert <= staged_tx_invert;
       applied_w16 <= staged_w16;
       applied_w64 <= staged_w64;
       for (int n = 0; n < 8; n++) begin
@@ -109,7 +121,7 @@ module apb_regs (
   always_comb begin
     read_value = 32'd0;
     if (select_control) begin
-      read_value[1:0] = {staged_tx_enable, staged_rx_enable};
+      read_value[3:0] = {staged_tx_invert, staged_rx_invert, staged_tx_enable, staged_rx_enable};
     end
     if (select_weights) begin
       read_value[15:0] = {staged_w64, staged_w16};
diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index 49628d1..090660c 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -4,6 +4,8 @@ module config_sync (
   input  logic         apply_start,
   input  logic         applied_rx_enable,
   input  logic         applied_tx_enable,
+  input  logic         applied_rx_invert,
+  input  logic         applied_tx_invert,
   input  logic [7:0]   applied_w16,
   input  logic [7:0]   applied_w64,
   input  logic [255:0] applied_pattern,
@@ -22,6 +24,8 @@ module config_sync (
   output logic         cfg_configured,
   output logic         cfg_rx_enable,
   output logic         cfg_tx_enable,
+  output logic         cfg_rx_invert,
+  output logic         cfg_tx_invert,
   output logic [255:0] cfg_pattern,
   output logic [7:0]   cfg_w16,
   output logic [7:0]   cfg_w64,
@@ -47,6 +51,7 @@ module config_sync (
   logic        reload_wanted;
   logic        shadow_rx_enable;
   logic        shadow_tx_enable;
+  logic        shadow_tx_invert;
   logic [15:0] underrun_count;
   logic [15:0] underrun_gray;
 
@@ -128,13 +133,23 @@ module config_sync (
     cfg_w64 <= applied_w64;
   end
 
+  // receive inversion loads with the weights, on the ungated clock so that a
+  // spare flop can hold it
+  always_ff @(posedge clk) begin
+    if (load) begin
+      cfg_rx_invert <= applied_rx_invert;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       shadow_rx_enable <= 1'b0;
       shadow_tx_enable <= 1'b0;
+      shadow_tx_invert <= 1'b0;
     end else if (load) begin
       shadow_rx_enable <= applied_rx_enable;
       shadow_tx_enable <= applied_tx_enable;
+      shadow_tx_invert <= applied_tx_invert;
     end
   end
 
@@ -160,10 +175,12 @@ module config_sync (
       cfg_configured <= 1'b0;
       cfg_rx_enable <= 1'b0;
       cfg_tx_enable <= 1'b0;
+      cfg_tx_invert <= 1'b0;
     end else if (load_delayed) begin
       cfg_configured <= 1'b1;
       cfg_rx_enable <= shadow_rx_enable;
       cfg_tx_enable <= shadow_tx_enable;
+      cfg_tx_invert <= shadow_tx_invert;
     end
   end
 
diff --git a/rtl/demap_lane.sv b/rtl/demap_lane.sv
index 2fa76a5..5c8beb6 100644
--- a/rtl/demap_lane.sv
+++ b/rtl/demap_lane.sv
@@ -4,6 +4,7 @@ module demap_lane (
   input  logic [15:0] sample,
   input  logic [7:0]  weight16,
   input  logic [7:0]  weight64,
+  input  logic        invert_q,
   input  logic        format,
   input  logic [13:0] k16,
   input  logic [12:0] k64_2,
@@ -61,7 +62,7 @@ module demap_lane (
     high_q16 <= 11'(weight16 * ones_q[6:4]);
     high_q64 <= 11'(weight64 * ones_q[6:4]);
     product_sign_i <= sign_i;
-    product_sign_q <= sign_q;
+    product_sign_q <= sign_q ^ invert_q;
   end
 
   // scaled magnitudes, and three times the 64qam ones to keep the trees to two operands
diff --git a/rtl/mdm_slice.sv b/rtl/mdm_slice.sv
index 63e3e86..94b07f0 100644
--- a/rtl/mdm_slice.sv
+++ b/rtl/mdm_slice.sv
@@ -61,6 +61,8 @@ module mdm_slice #(
   logic         apply_start;
   logic         applied_rx_enable;
   logic         applied_tx_enable;
+  logic         applied_rx_invert;
+  logic         applied_tx_invert;
   logic [7:0]   applied_w16;
   logic [7:0]   applied_w64;
   logic [255:0] applied_pattern;
@@ -73,6 +75,8 @@ module mdm_slice #(
   logic         cfg_configured;
   logic         cfg_rx_enable;
   logic         cfg_tx_enable;
+  logic         cfg_rx_invert;
+  logic         cfg_tx_invert;
   logic [255:0] cfg_pattern;
   logic [7:0]   cfg_w16;
   logic [7:0]   cfg_w64;
@@ -101,6 +105,8 @@ module mdm_slice #(
     .apply_start       (apply_start),
     .applied_rx_enable (applied_rx_enable),
     .applied_tx_enable (applied_tx_enable),
+    .applied_rx_invert (applied_rx_invert),
+    .applied_tx_invert (applied_tx_invert),
     .applied_w16       (applied_w16),
     .applied_w64       (applied_w64),
     .applied_pattern   (applied_pattern),
@@ -117,6 +123,8 @@ module mdm_slice #(
     .apply_start       (apply_start),
     .applied_rx_enable (applied_rx_enable),
     .applied_tx_enable (applied_tx_enable),
+    .applied_rx_invert (applied_rx_invert),
+    .applied_tx_invert (applied_tx_invert),
     .applied_w16       (applied_w16),
     .applied_w64       (applied_w64),
     .applied_pattern   (applied_pattern),
@@ -134,6 +142,8 @@ module mdm_slice #(
     .cfg_configured    (cfg_configured),
     .cfg_rx_enable     (cfg_rx_enable),
     .cfg_tx_enable     (cfg_tx_enable),
+    .cfg_rx_invert     (cfg_rx_invert),
+    .cfg_tx_invert     (cfg_tx_invert),
     .cfg_pattern       (cfg_pattern),
     .cfg_w16           (cfg_w16),
     .cfg_w64           (cfg_w64),
@@ -165,6 +175,7 @@ module mdm_slice #(
 
   logic [7:0]            beat_w16;
   logic [7:0]            beat_w64;
+  logic                  beat_rx_invert;
   logic [LANES-1:0]      beat_format;
   logic [13:0]           beat_k16;
   logic [12:0]           beat_k64_2;
@@ -194,6 +205,7 @@ module mdm_slice #(
     .cfg_pattern       (cfg_pattern),
     .cfg_w16           (cfg_w16),
     .cfg_w64           (cfg_w64),
+    .cfg_rx_invert     (cfg_rx_invert),
     .cfg_k16           (cfg_k16),
     .cfg_k64_2         (cfg_k64_2),
     .cfg_k64_4         (cfg_k64_4),
@@ -205,6 +217,7 @@ module mdm_slice #(
     .half_busy         (half_busy),
     .beat_w16          (beat_w16),
     .beat_w64          (beat_w64),
+    .beat_rx_invert    (beat_rx_invert),
     .beat_format       (beat_format),
     .beat_k16          (beat_k16),
     .beat_k64_2        (beat_k64_2),
@@ -240,6 +253,7 @@ module mdm_slice #(
       .sample      (capture_data[16*lane +: 16]),
       .weight16    (beat_w16),
       .weight64    (beat_w64),
+      .invert_q    (beat_rx_invert),
       .format      (beat_format[lane]),
       .k16         (beat_k16),
       .k64_2       (beat_k64_2),
@@ -320,6 +334,8 @@ module mdm_slice #(
     .chunk_take    (chunk_take)
   );
 
+  logic [8*LANES-1:0] tx_levels;
+
   tx_unpack #(
     .LANES (LANES)
   ) u_tx_unpack (
@@ -331,11 +347,18 @@ module mdm_slice #(
     .chunk_data      (chunk_data),
     .chunk_valid     (chunk_valid),
     .chunk_take      (chunk_take),
-    .tx_data         (tx_data),
+    .tx_data         (tx_levels),
     .tx_valid        (tx_valid),
     .tx_running      (tx_running),
     .tx_underrun     (tx_underrun),
     .tx_clock_enable (tx_clock_enable)
   );
 
+  // q levels negated after the output registers: a level is odd, so bits 3
+  // to 1 invert and bit 0 stays, and the idle zero stays zero
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_lane
+    assign tx_data[8*lane +: 4] = tx_levels[8*lane +: 4];
+    assign tx_data[8*lane+4 +: 4] = tx_levels[8*lane+4 +: 4] ^ {{3{cfg_tx_invert & tx_levels[8*lane+4]}}, 1'b0};
+  end
+
 endmodule
diff --git a/rtl/rx_control.sv b/rtl/rx_control.sv
index afb2c86..a5db30c 100644
--- a/rtl/rx_control.sv
+++ b/rtl/rx_control.sv
@@ -11,6 +11,7 @@ module rx_control #(
   input  logic [255:0]                   cfg_pattern,
   input  logic [7:0]                     cfg_w16,
   input  logic [7:0]                     cfg_w64,
+  input  logic                           cfg_rx_invert,
   input  logic [13:0]                    cfg_k16,
   input  logic [12:0]                    cfg_k64_2,
   input  logic [13:0]                    cfg_k64_4,
@@ -22,6 +23,7 @@ module rx_control #(
   input  logic [1:0]                     half_busy,
   output logic [7:0]                     beat_w16,
   output logic [7:0]                     beat_w64,
+  output logic                           beat_rx_invert,
   output logic [LANES-1:0]               beat_format,
   output logic [13:0]                    beat_k16,
   output logic [12:0]                    beat_k64_2,
@@ -95,6 +97,17 @@ module rx_control #(
   assign beat_w16 = capture_frame ? cfg_w16 : adopted_w16;
   assign beat_w64 = capture_frame ? cfg_w64 : adopted_w64;
 
+  // inversion adopted with the weights, on the ungated clock for a spare flop
+  logic adopted_rx_invert;
+
+  always_ff @(posedge clk) begin
+    if (accept_marker) begin
+      adopted_rx_invert <= cfg_rx_invert;
+    end
+  end
+
+  assign beat_rx_invert = capture_frame ? cfg_rx_invert : adopted_rx_invert;
+
   // The constants are adopted one cycle after the weights, when the marker
   // leaves the first product stage. They settle one cycle after the weights
   // on a shadow load, so a marker in that cycle still takes a matching set.
