--- a/model/mdm_model_pkg.sv
+++ b/model/mdm_model_pkg.sv
@@ -24,8 +24,11 @@
     bit         tx_enable;
     bit         rx_invert;
     bit         tx_invert;
+    bit         split_weights;
     bit [7:0]   w16;
     bit [7:0]   w64;
+    bit [7:0]   w16_y;
+    bit [7:0]   w64_y;
     bit [255:0] pattern;
   } settings_t;
 
@@ -112,17 +115,27 @@
     return count;
   endfunction
 
+  // the odd lanes carry Y, which has weights of its own only while split_weights is set
+  function automatic bit [15:0] lane_weights(int lane, bit [7:0] w16, bit [7:0] w64, bit split_weights,
+                                             bit [7:0] w16_y, bit [7:0] w64_y);
+    if (split_weights && lane % 2 == 1) return {w64_y, w16_y};
+    return {w64, w16};
+  endfunction
+
   // LLRs of one beat in stream order
   function automatic llr_queue_t beat_llrs(int lanes, bit [16*MAX_LANES-1:0] data, bit [255:0] pattern,
-                                           int slot, bit [7:0] w16, bit [7:0] w64, bit rx_invert = 1'b0);
+                                           int slot, bit [7:0] w16, bit [7:0] w64, bit rx_invert = 1'b0,
+                                           bit split_weights = 1'b0, bit [7:0] w16_y = 8'd0, bit [7:0] w64_y = 8'd0);
     llr_queue_t llrs;
     for (int lane = 0; lane < lanes; lane++) begin
       bit format;
+      bit [15:0] weights;
       bit [11:0] in_phase;
       bit [11:0] quadrature;
       format = lane_format(pattern, slot, lane);
-      in_phase = demap_dimension(format, byte'(data[16*lane +: 8]), w16, w64);
-      quadrature = demap_dimension(format, byte'(data[16*lane+8 +: 8]), w16, w64, rx_invert);
+      weights = lane_weights(lane, w16, w64, split_weights, w16_y, w64_y);
+      in_phase = demap_dimension(format, byte'(data[16*lane +: 8]), weights[7:0], weights[15:8]);
+      quadrature = demap_dimension(format, byte'(data[16*lane+8 +: 8]), weights[7:0], weights[15:8], rx_invert);
       llrs.push_back(in_phase[3:0]);
       llrs.push_back(in_phase[7:4]);
       if (format) llrs.push_back(in_phase[11:8]);
@@ -208,7 +221,8 @@
         slot = 0;
         active = shadow;
       end
-      llrs = beat_llrs(lanes, data, active.pattern, slot, active.w16, active.w64, active.rx_invert);
+      llrs = beat_llrs(lanes, data, active.pattern, slot, active.w16, active.w64, active.rx_invert,
+                       active.split_weights, active.w16_y, active.w64_y);
       foreach (llrs[i]) begin
         half_llrs[fill] = llrs[i];
         fill++;
--- a/tb/mdm_slice_tb.sv
+++ b/tb/mdm_slice_tb.sv
@@ -63,6 +63,9 @@
   bit probing = 1'b0;
 
   string test_name = "workload";
+  string part = "";
+  int part_index = 0;
+  longint earlier_cycles = 0;
   real period_ns = 0.943;
   int seed = 1;
   int errors = 0;
@@ -77,7 +80,7 @@
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
     if (errors >= 20) begin
-      $display("BENCH FAIL (stopped after %0d errors)", errors);
+      $display("BENCH FAIL (stopped after %0d errors%s)", errors, part == "" ? "" : {" in part ", part});
       $finish;
     end
   endfunction
@@ -199,6 +202,15 @@
   bit tally_quadrature = 1'b0;
   int quadrature_hits[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
 
+  // Beats on which a contrast set would give other X or Y LLRs, by phase: before the marker that adopts a
+  // change, the marker beat itself, and later beats. They show that the exact checks can tell the sets apart.
+  localparam int CONTRAST_NONE = 0;
+  localparam int CONTRAST_SPLIT = 1;
+  localparam int CONTRAST_CHANGE = 2;
+  int contrast_mode = CONTRAST_NONE;
+  settings_t contrast = '0;
+  int contrast_beats[3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
+
   // stimulus helpers
 
   function automatic bit [16*MAX_LANES-1:0] random_samples();
@@ -270,6 +282,50 @@
     end
   endfunction
 
+  // I in [11:0], Q in [23:12] and the format in bit 24
+  function automatic bit [24:0] lane_values(settings_t set, bit [16*MAX_LANES-1:0] data, int slot, int lane);
+    bit format;
+    bit [15:0] weights;
+    format = lane_format(set.pattern, slot, lane);
+    weights = lane_weights(lane, set.w16, set.w64, set.split_weights, set.w16_y, set.w64_y);
+    return {format, demap_dimension(format, byte'(data[16*lane+8 +: 8]), weights[7:0], weights[15:8], set.rx_invert),
+            demap_dimension(format, byte'(data[16*lane +: 8]), weights[7:0], weights[15:8])};
+  endfunction
+
+  // The split contrast is the active set with split_weights flipped. The change contrast is the set that
+  // the next marker adopts, and from that marker on the set it replaced.
+  function automatic void tally_contrast(bit [16*MAX_LANES-1:0] data, settings_t earlier);
+    settings_t other;
+    int slot;
+    int phase;
+    bit [1:0] differs;
+    slot = (rx.slot + SLOTS - lanes / 2) % SLOTS;
+    if (contrast_mode == CONTRAST_SPLIT) begin
+      other = rx.active;
+      other.split_weights = !other.split_weights;
+      phase = 2;
+    end else begin
+      if (rx.active != earlier) begin
+        contrast = earlier;
+        phase = 1;
+      end else begin
+        phase = (rx.active != shadow) ? 0 : 2;
+      end
+      other = contrast;
+    end
+    differs = '0;
+    for (int lane = 0; lane < lanes; lane++) begin
+      if (lane_values(rx.active, data, slot, lane) != lane_values(other, data, slot, lane)) differs[lane % 2] = 1'b1;
+    end
+    for (int polarization = 0; polarization < 2; polarization++) begin
+      if (differs[polarization]) contrast_beats[phase][polarization]++;
+    end
+  endfunction
+
+  function automatic void clear_contrast();
+    contrast_beats = '{'{0, 0}, '{0, 0}, '{0, 0}};
+  endfunction
+
   // receive driver
 
   function automatic void drive_receive();
@@ -282,6 +338,7 @@
     if (send && idle_after_residue && last_left_residue && $urandom_range(2) == 0) send = 1'b0;
     if (send) begin
       bit ignored;
+      settings_t earlier;
       frame = 1'b0;
       ignored = 1'b0;
 
@@ -315,7 +372,11 @@
       rx_valid = 1'b1;
       rx_frame = frame;
       rx_data = data;
-      if (rx.beat(data, frame && !ignored, shadow) && tally_quadrature && rx.active.rx_invert) tally_beat(data);
+      earlier = rx.active;
+      if (rx.beat(data, frame && !ignored, shadow)) begin
+        if (tally_quadrature && rx.active.rx_invert) tally_beat(data);
+        if (contrast_mode != CONTRAST_NONE) tally_contrast(data, earlier);
+      end
       beats_sent++;
       last_left_residue = (rx.fill % 16) != 0;
       case (stop_mode)
@@ -659,14 +720,17 @@
 
   // configuration
 
+  function automatic logic [31:0] control_word(settings_t set);
+    return {27'd0, set.split_weights, set.tx_invert, set.rx_invert, set.tx_enable, set.rx_enable};
+  endfunction
+
+  function automatic logic [31:0] weights_word(settings_t set);
+    return {set.w64_y, set.w16_y, set.w64, set.w16};
+  endfunction
+
   task automatic write_staged(settings_t next, bit all = 1'b0);
-    if (all || next.rx_enable != staged.rx_enable || next.tx_enable != staged.tx_enable
-        || next.rx_invert != staged.rx_invert || next.tx_invert != staged.tx_invert) begin
-      apb_write(ADDRESS_CONTROL, {28'd0, next.tx_invert, next.rx_invert, next.tx_enable, next.rx_enable});
-    end
-    if (all || next.w16 != staged.w16 || next.w64 != staged.w64) begin
-      apb_write(ADDRESS_WEIGHTS, {16'd0, next.w64, next.w16});
-    end
+    if (all || control_word(next) != control_word(staged)) apb_write(ADDRESS_CONTROL, control_word(next));
+    if (all || weights_word(next) != weights_word(staged)) apb_write(ADDRESS_WEIGHTS, weights_word(next));
     for (int n = 0; n < 8; n++) begin
       if (all || next.pattern[32*n +: 32] != staged.pattern[32*n +: 32]) begin
         apb_write(ADDRESS_PATTERN + 12'(4 * n), next.pattern[32*n +: 32]);
@@ -909,7 +973,9 @@
 
   // runs
 
-  task automatic run_workload();
+  // The split run must make the same random draws as the plain one, so that both carry the same
+  // traffic and their power compares. Its Y weights are about 1 dB below the X weights.
+  task automatic run_workload(bit split = 1'b0);
     settings_t setup;
     longint beats_at;
     longint steps_at;
@@ -919,12 +985,21 @@
     setup = random_settings(1'b1, 1'b1);
     setup.w16 = 8'd24;
     setup.w64 = 8'd40;
+    if (split) begin
+      setup.split_weights = 1'b1;
+      setup.w16_y = 8'd19;
+      setup.w64_y = 8'd32;
+    end
     apply_settings(setup);
     enc_run = 1'b1;
     rx_run = 1'b1;
     align();
     marker_gap_min = 150;
     marker_gap_max = 400;
+    if (split) begin
+      clear_contrast();
+      contrast_mode = CONTRAST_SPLIT;
+    end
     run_cycles(600);
     beats_at = rx.accepted;
     steps_at = tx_steps;
@@ -937,6 +1012,11 @@
     $display("FIGURE rx_symbols_per_cycle %0.3f", real'((rx.accepted - beats_at) * lanes) / real'(window));
     $display("FIGURE tx_symbols_per_cycle %0.3f", real'((tx_steps - steps_at) * lanes) / real'(window));
     $display("FIGURE lanes %0d", lanes);
+    if (split) begin
+      contrast_mode = CONTRAST_NONE;
+      $display("beats whose Y lanes differ from the X weights': %0d", contrast_beats[2][1]);
+      if (contrast_beats[2][1] == 0) fail("the Y weights changed no beat");
+    end
     if (underrun_cycles != 0) fail($sformatf("tx_valid low in %0d cycles with the encoder always valid", underrun_cycles));
     check_status(1'b1, 1'b1, 1'b1);
     check_underruns();
@@ -957,13 +1037,13 @@
 
     // widths and unused bits
     apb_write(ADDRESS_CONTROL, 32'hffff_ffff);
-    apb_expect(ADDRESS_CONTROL, 32'h0000_000f);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_001f);
     apb_write(ADDRESS_CONTROL, 32'hffff_fffe);
-    apb_expect(ADDRESS_CONTROL, 32'h0000_000e);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_001e);
     apb_write(ADDRESS_CONTROL, 32'h0000_0001);
     apb_expect(ADDRESS_CONTROL, 32'h0000_0001);
     apb_write(ADDRESS_CONTROL, 32'hffff_fff4);
-    apb_expect(ADDRESS_CONTROL, 32'h0000_0004);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0014);
     apb_write(ADDRESS_CONTROL, 32'h0000_0008);
     apb_expect(ADDRESS_CONTROL, 32'h0000_0008);
     apb_write(ADDRESS_CONTROL, 32'h0000_0000);
@@ -977,9 +1057,9 @@
     release_apb_reset();
     apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
     apb_write(ADDRESS_WEIGHTS, 32'hffff_ffff);
-    apb_expect(ADDRESS_WEIGHTS, 32'h0000_ffff);
+    apb_expect(ADDRESS_WEIGHTS, 32'hffff_ffff);
     apb_write(ADDRESS_WEIGHTS, 32'h5a5a_a55a);
-    apb_expect(ADDRESS_WEIGHTS, 32'h0000_a55a);
+    apb_expect(ADDRESS_WEIGHTS, 32'h5a5a_a55a);
     for (int n = 0; n < 8; n++) begin
       apb_write(ADDRESS_PATTERN + 12'(4 * n), 32'hffff_ffff);
       apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'hffff_ffff);
@@ -1636,46 +1716,668 @@
     stop_receive(setup);
   endtask
 
+  function automatic string contrast_counts();
+    return $sformatf("X %0d, %0d, %0d; Y %0d, %0d, %0d", contrast_beats[0][0], contrast_beats[1][0],
+                     contrast_beats[2][0], contrast_beats[0][1], contrast_beats[1][1], contrast_beats[2][1]);
+  endfunction
+
+  task automatic run_split_ignored();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b1);
+    setup.w16 = 8'd24;
+    setup.w64 = 8'd40;
+    setup.w16_y = 8'd200;
+    setup.w64_y = 8'd3;
+    apply_settings(setup);
+    enc_run = 1'b1;
+    rx_run = 1'b1;
+    align();
+    marker_gap_min = 150;
+    marker_gap_max = 400;
+    clear_contrast();
+    contrast_mode = CONTRAST_SPLIT;
+    run_cycles(1000);
+
+    // other Y weights, applied in traffic
+    setup.w16_y = 8'd255;
+    setup.w64_y = 8'd1;
+    apply_settings(setup);
+    marker_request = 1'b1;
+    run_cycles(600);
+    contrast_mode = CONTRAST_NONE;
+    $display("beats whose Y lanes the Y weights would change: %0d", contrast_beats[2][1]);
+    if (contrast_beats[2][1] == 0) fail("the Y weights would have changed no beat, so the run shows nothing");
+    if (underrun_cycles != 0) fail($sformatf("tx_valid low in %0d cycles with the encoder always valid", underrun_cycles));
+    check_status(1'b1, 1'b1, 1'b1);
+    stop_receive(setup);
+  endtask
+
+  // one set of weights and pattern at split_weights 1, from its marker on
+  task automatic split_round(settings_t setup, string name);
+    apply_settings(setup);
+    if (!rx.aligned) begin
+      rx_run = 1'b1;
+      align();
+    end else begin
+      marker_request = 1'b1;
+      while (marker_request) @(posedge clk);
+    end
+    clear_contrast();
+    contrast_mode = CONTRAST_SPLIT;
+    run_cycles(400);
+    contrast_mode = CONTRAST_NONE;
+    $display("%s, X %0d/%0d, Y %0d/%0d: %0d beats whose Y lanes differ from the X weights'", name,
+             setup.w16, setup.w64, setup.w16_y, setup.w64_y, contrast_beats[2][1]);
+    if (contrast_beats[2][1] == 0) fail($sformatf("%s: the Y weights changed no beat", name));
+  endtask
+
+  task automatic run_split_weights();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b0);
+    setup.split_weights = 1'b1;
+
+    setup.pattern = '0;
+    setup.w16 = 8'd1;
+    setup.w64 = 8'd90;
+    setup.w16_y = 8'd255;
+    setup.w64_y = 8'd0;
+    split_round(setup, "16QAM");
+
+    setup.pattern = '1;
+    setup.w16 = 8'd0;
+    setup.w64 = 8'd255;
+    setup.w16_y = 8'd77;
+    setup.w64_y = 8'd1;
+    split_round(setup, "64QAM");
+
+    setup.pattern = random_pattern();
+    setup.w16 = 8'd255;
+    setup.w64 = 8'd0;
+    setup.w16_y = 8'd0;
+    setup.w64_y = 8'd255;
+    split_round(setup, "mixed");
+
+    // moderate weights with rx_invert, where few LLRs saturate
+    setup.pattern = random_pattern();
+    setup.rx_invert = 1'b1;
+    setup.w16 = 8'd24;
+    setup.w64 = 8'd40;
+    setup.w16_y = 8'd9;
+    setup.w64_y = 8'd120;
+    split_round(setup, "mixed, rx_invert");
+    stop_receive(setup);
+  endtask
+
+  // Markers are held back through the apply, so every beat after the load and before the requested
+  // marker must still show the old set.
+  task automatic change_at_marker(settings_t next, string name, bit x_changes, bit y_changes);
+    apply_settings(next);
+    contrast = next;
+    clear_contrast();
+    contrast_mode = CONTRAST_CHANGE;
+    run_cycles(40);
+    marker_request = 1'b1;
+    run_cycles(160);
+    contrast_mode = CONTRAST_NONE;
+    $display("%s: beats that differ before, at and after the marker: %s", name, contrast_counts());
+    for (int polarization = 0; polarization < 2; polarization++) begin
+      if (polarization ? y_changes : x_changes) begin
+        if (contrast_beats[0][polarization] == 0 || contrast_beats[1][polarization] != 1 || contrast_beats[2][polarization] == 0) begin
+          fail($sformatf("%s: the %s lanes do not tell the sets apart on every side of the marker (%s)", name,
+                         polarization ? "Y" : "X", contrast_counts()));
+        end
+      end
+    end
+  endtask
+
+  task automatic run_split_marker();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b0);
+    setup.split_weights = 1'b1;
+    setup.w16 = 8'd24;
+    setup.w64 = 8'd40;
+    setup.w16_y = 8'd90;
+    setup.w64_y = 8'd9;
+    apply_settings(setup);
+    rx_run = 1'b1;
+    align();
+    run_cycles(100);
+
+    setup.w16 = 8'd60;
+    setup.w64 = 8'd12;
+    setup.w16_y = 8'd5;
+    setup.w64_y = 8'd150;
+    change_at_marker(setup, "X and Y weights", 1'b1, 1'b1);
+    setup.w16_y = 8'd200;
+    setup.w64_y = 8'd2;
+    change_at_marker(setup, "Y weights", 1'b0, 1'b1);
+    setup.split_weights = 1'b0;
+    change_at_marker(setup, "split_weights 1 to 0", 1'b0, 1'b1);
+    setup.w16 = 8'd7;
+    setup.w64 = 8'd33;
+    change_at_marker(setup, "X weights at split_weights 0", 1'b1, 1'b1);
+    setup.split_weights = 1'b1;
+    change_at_marker(setup, "split_weights 0 to 1", 1'b0, 1'b1);
+
+    // split_weights off with new X weights and a new pattern
+    setup.split_weights = 1'b0;
+    setup.w16 = 8'd110;
+    setup.w64 = 8'd20;
+    setup.pattern = random_pattern();
+    change_at_marker(setup, "split_weights, X weights and pattern", 1'b1, 1'b1);
+    stop_receive(setup);
+  endtask
+
+  // The reload shows as a pending apply from about 40 to 80 ns after the release of rst_n. The write
+  // therefore completes at the sixth pclk edge after the release, in the middle of it.
+  task automatic apply_during_reload();
+    repeat (4) @(posedge pclk);
+    apb_write(ADDRESS_APPLY, 32'd1, 1'b1);
+  endtask
+
+  // rst_n discards a half that has not closed, so the run goes on until one closes by count and drains
+  task automatic drain_one_half();
+    int closes;
+    closes = rx.closes;
+    while (rx.closes == closes) @(posedge clk);
+    wait_drained();
+  endtask
+
+  // an rst_n pulse in traffic, with the core reloading the applied copy
+  task automatic reload_core(bit refused_apply);
+    assert_core_reset();
+    markers_blocked++;
+    check_status(1'b0, 1'b0, 1'b0);
+    release_core_reset();
+    if (refused_apply) apply_during_reload();
+    wait_apply_done();
+    wait_configured();
+    shadow = '0;
+    commit_shadow('0, applied);
+    markers_blocked--;
+    align();
+    drain_one_half();
+  endtask
+
+  task automatic run_split_apply();
+    settings_t setup;
+    settings_t unapplied;
+    settings_t later;
+    setup = random_settings(1'b1, 1'b0);
+    setup.split_weights = 1'b1;
+    setup.w16 = 8'd24;
+    setup.w64 = 8'd40;
+    setup.w16_y = 8'd90;
+    setup.w64_y = 8'd9;
+    apply_settings(setup);
+    rx_run = 1'b1;
+    align();
+    drain_one_half();
+
+    // an apply during the reload is refused, and the reloads carry the applied Y weights
+    unapplied = setup;
+    unapplied.w16_y = 8'd3;
+    unapplied.w64_y = 8'd200;
+    write_staged(unapplied);
+    reload_core(1'b1);
+    apb_expect(ADDRESS_WEIGHTS, weights_word(unapplied));
+    reload_core(1'b0);
+
+    // rst_n holds an apply pending, staged writes meanwhile are taken and a second apply is refused
+    setup = unapplied;
+    setup.w16_y = 8'd1;
+    setup.w64_y = 8'd255;
+    write_staged(setup);
+    assert_core_reset();
+    markers_blocked++;
+    apb_write(ADDRESS_APPLY, 32'd1);
+    applied = setup;
+    later = setup;
+    later.split_weights = 1'b0;
+    later.w16_y = 8'd0;
+    later.w64_y = 8'd66;
+    apb_write(ADDRESS_WEIGHTS, weights_word(later));
+    apb_write(ADDRESS_CONTROL, control_word(later));
+    apb_write(ADDRESS_APPLY, 32'd1, 1'b1);
+    staged = later;
+    apb_expect(ADDRESS_APPLY, 32'd1);
+    apb_expect(ADDRESS_WEIGHTS, weights_word(later));
+    apb_expect(ADDRESS_CONTROL, control_word(later));
+    run_cycles(20);
+    release_core_reset();
+    wait_apply_done();
+    wait_configured();
+    shadow = '0;
+    commit_shadow('0, applied);
+    markers_blocked--;
+    align();
+    drain_one_half();
+    reload_core(1'b0);
+
+    // in traffic, a CONTROL write right after the apply finds it pending
+    later.split_weights = 1'b1;
+    markers_blocked++;
+    apb_write(ADDRESS_APPLY, 32'd1);
+    applied = staged;
+    apb_write(ADDRESS_CONTROL, control_word(later));
+    staged = later;
+    wait_apply_done();
+    commit_shadow(setup, applied);
+    markers_blocked--;
+    apb_expect(ADDRESS_CONTROL, control_word(later));
+    marker_request = 1'b1;
+    run_cycles(300);
+    apply_staged();
+    marker_request = 1'b1;
+    run_cycles(300);
+    stop_receive(later);
+  endtask
+
+  task automatic run_split_registers();
+    logic [31:0] words[$];
+    settings_t setup;
+    apb_expect(ADDRESS_CONTROL, 32'd0);
+    apb_expect(ADDRESS_WEIGHTS, 32'd0);
+
+    // every Y weight bit on its own and together
+    words = '{32'hffff_ffff, 32'h5a5a_a55a, 32'ha5a5_5aa5, 32'h0001_0000, 32'h0080_0000, 32'h0100_0000,
+              32'h8000_0000, 32'h00ff_0000, 32'hff00_0000, 32'h12ab_0000, 32'h0000_ffff, 32'd0};
+    foreach (words[i]) begin
+      apb_write(ADDRESS_WEIGHTS, words[i]);
+      apb_expect(ADDRESS_WEIGHTS, words[i]);
+    end
+
+    // split_weights, with the bits above it unused
+    apb_write(ADDRESS_CONTROL, 32'h0000_0010);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0010);
+    apb_write(ADDRESS_CONTROL, 32'hffff_ffff);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_001f);
+    apb_write(ADDRESS_CONTROL, 32'hffff_ffe0);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
+    apb_write(ADDRESS_CONTROL, 32'hffff_ffef);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_000f);
+    apb_write(ADDRESS_CONTROL, 32'h0000_0030);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0010);
+    apb_write(ADDRESS_CONTROL, 32'h0000_0000);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
+
+    // kept through an apply and an rst_n
+    setup = '0;
+    setup.split_weights = 1'b1;
+    setup.w16 = 8'h34;
+    setup.w64 = 8'h12;
+    setup.w16_y = 8'hc3;
+    setup.w64_y = 8'h5e;
+    write_staged(setup, 1'b1);
+    apply_staged();
+    apb_expect(ADDRESS_CONTROL, control_word(setup));
+    apb_expect(ADDRESS_WEIGHTS, weights_word(setup));
+    assert_core_reset();
+    run_cycles(20);
+    release_core_reset();
+    wait_apply_done();
+    wait_configured();
+    apb_expect(ADDRESS_CONTROL, control_word(setup));
+    apb_expect(ADDRESS_WEIGHTS, weights_word(setup));
+
+    // cleared by presetn
+    @(posedge pclk);
+    assert_apb_reset();
+    repeat (2) @(posedge pclk);
+    release_apb_reset();
+    apb_expect(ADDRESS_CONTROL, 32'd0);
+    apb_expect(ADDRESS_WEIGHTS, 32'd0);
+    staged = '0;
+    applied = '0;
+  endtask
+
+  // test processes
+
+  // Every test task is called only from its process below. Verilator inlines a task into its
+  // caller, and a dispatch that called them all became one coroutine that gcc needed over 20
+  // minutes to compile (no_inline_task is refused, because the tasks use module variables). The
+  // processes draw from one $urandom stream, so the dispatch starts one at a time and waits for
+  // its end.
+  typedef enum {
+    TEST_NONE, TEST_WORKLOAD, TEST_SPLIT_WORKLOAD, TEST_REGISTERS, TEST_RESIDUE, TEST_FRAMES,
+    TEST_CLOSE, TEST_APPLY, TEST_TRANSMIT, TEST_CORE_RESET, TEST_APB_RESET, TEST_RX_INVERT,
+    TEST_TX_INVERT, TEST_INVERT_APPLY, TEST_SPLIT_IGNORED, TEST_SPLIT_WEIGHTS, TEST_SPLIT_MARKER,
+    TEST_SPLIT_APPLY, TEST_SPLIT_REGISTERS, TEST_UNKNOWN
+  } test_t;
+  test_t started = TEST_NONE;
+  bit ended = 1'b0;
+
+  task automatic end_test();
+    run_cycles(20);
+    if (rx.expected.size() != 0) fail($sformatf("%0d LLR beats never appeared", rx.expected.size()));
+    ended = 1'b1;
+  endtask
+
+  initial begin
+    wait (started inside {TEST_WORKLOAD, TEST_SPLIT_WORKLOAD});
+    power_up();
+    run_workload(started == TEST_SPLIT_WORKLOAD);
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_REGISTERS);
+    power_up();
+    run_registers();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_RESIDUE);
+    power_up();
+    run_residue();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_FRAMES);
+    power_up();
+    run_frames();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_CLOSE);
+    power_up();
+    run_close();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_APPLY);
+    power_up();
+    run_apply();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_TRANSMIT);
+    power_up();
+    run_transmit();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_CORE_RESET);
+    power_up();
+    run_core_reset();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_APB_RESET);
+    power_up();
+    run_apb_reset();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_RX_INVERT);
+    power_up();
+    run_rx_invert();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_TX_INVERT);
+    power_up();
+    run_tx_invert();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_INVERT_APPLY);
+    power_up();
+    run_invert_apply();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_SPLIT_IGNORED);
+    power_up();
+    run_split_ignored();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_SPLIT_WEIGHTS);
+    power_up();
+    run_split_weights();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_SPLIT_MARKER);
+    power_up();
+    run_split_marker();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_SPLIT_APPLY);
+    power_up();
+    run_split_apply();
+    end_test();
+  end
+
+  initial begin
+    wait (started == TEST_SPLIT_REGISTERS);
+    power_up();
+    run_split_registers();
+    end_test();
+  end
+
+  // an unknown name fails after the power-up
+  initial begin
+    wait (started == TEST_UNKNOWN);
+    power_up();
+    fail($sformatf("unknown run %s", test_name));
+    end_test();
+  end
+
   // run selection
 
+  localparam longint WATCHDOG_NS = 60_000;
+
+  // a watchdog left over from an earlier part stays quiet
+  task automatic start_watchdog();
+    int watched;
+    watched = part_index;
+    fork
+      begin
+        #(WATCHDOG_NS * 1.0);
+        if (part_index == watched) begin
+          fail($sformatf("watchdog after %0d ns in run %s%s", WATCHDOG_NS, test_name, part == "" ? "" : {", part ", part}));
+          $display("BENCH FAIL");
+          $finish;
+        end
+      end
+    join_none
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": started = TEST_WORKLOAD;
+      "split_workload": started = TEST_SPLIT_WORKLOAD;
+      "registers": started = TEST_REGISTERS;
+      "residue": started = TEST_RESIDUE;
+      "frames": started = TEST_FRAMES;
+      "close": started = TEST_CLOSE;
+      "apply": started = TEST_APPLY;
+      "transmit": started = TEST_TRANSMIT;
+      "core_reset": started = TEST_CORE_RESET;
+      "apb_reset": started = TEST_APB_RESET;
+      "rx_invert": started = TEST_RX_INVERT;
+      "tx_invert": started = TEST_TX_INVERT;
+      "invert_apply": started = TEST_INVERT_APPLY;
+      "split_ignored": started = TEST_SPLIT_IGNORED;
+      "split_weights": started = TEST_SPLIT_WEIGHTS;
+      "split_marker": started = TEST_SPLIT_MARKER;
+      "split_apply": started = TEST_SPLIT_APPLY;
+      "split_registers": started = TEST_SPLIT_REGISTERS;
+      default: started = TEST_UNKNOWN;
+    endcase
+    wait (ended);
+    ended = 1'b0;
+  endtask
+
+  function automatic string run_counts();
+    return $sformatf("%0d LLR beats, %0d TX steps, %0d underrun cycles, %0d markers ignored while a half drained",
+                     llr_beats, tx_steps, underrun_cycles, markers_ignored);
+  endfunction
+
+  // The polls, and with them the random draws, depend on the phase of pclk against clk. A later part
+  // therefore starts at a falling clk edge on a multiple of 10 ns, from where both clocks rise as they
+  // do from time zero. Verilator truncates $realtime to whole ns inside an expression, so it is read
+  // into a variable first.
+  task automatic wait_start_phase();
+    realtime now;
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      now = $realtime;
+      waited++;
+    end while (longint'(now * 1000.0) % 10000 != 0 && waited < 20000);
+    if (longint'(now * 1000.0) % 10000 != 0) fail("clk never fell on a multiple of 10 ns");
+  endtask
+
+  // A later part begins as its own run does at time zero, with the bench variables at their initial
+  // values, cycle 0, $urandom seeded again and both resets asserted by power_up. The start waits past
+  // the falling clk edge, so that the draws made on that edge still belong to the part that ended.
+  task automatic restart_bench();
+    wait_start_phase();
+    #(0.1);
+
+    // lane count, errors and cycle
+    lanes = MAX_LANES;
+    probing = 1'b0;
+    errors = 0;
+    earlier_cycles += cycle;
+    cycle = 0;
+
+    // configuration copies and models
+    staged = '0;
+    applied = '0;
+    shadow = '0;
+    rx = new(MAX_LANES);
+    tx_bits = new();
+    tx_candidates.delete();
+
+    // receive driver
+    rx_run = 1'b0;
+    idle_one_in = 0;
+    idle_after_residue = 1'b0;
+    marker_request = 1'b0;
+    markers_blocked = 0;
+    marker_gap_min = 0;
+    marker_gap_max = 0;
+    marker_gap = 0;
+    beats_since_marker = 0;
+    release_markers = 0;
+    stop_mode = STOP_NONE;
+    stop_group = 0;
+    stop_partial = 1'b0;
+    stop_min_fill = 0;
+    stop_closes = 0;
+    last_left_residue = 1'b0;
+    beats_sent = 0;
+    busy_markers = 1'b0;
+    markers_ignored = 0;
+
+    // encoder driver
+    enc_run = 1'b0;
+    enc_stall_one_in = 0;
+
+    // transmit checks
+    tx_off_check = 1'b1;
+    count_underruns = 1'b0;
+    tx_started = 1'b0;
+    underrun_cycles = 0;
+    underrun_slack = 0;
+    underrun_window = 1'b0;
+    tx_steps = 0;
+    fork_open = 1'b0;
+    fork_pattern = '0;
+    tx_invert_now = 1'b0;
+    tx_invert_open = 1'b0;
+    apply_write_cycle = NEVER;
+    tx_invert_changes = 0;
+    tx_inverted_steps = 0;
+
+    // receive checks and stimulus
+    drain_index = 0;
+    llr_beats = 0;
+    drains_seen = 0;
+    quadrature_nonzero = 1'b0;
+    tally_quadrature = 1'b0;
+    quadrature_hits = '{'{0, 0, 0}, '{0, 0, 0}};
+    contrast_mode = CONTRAST_NONE;
+    contrast = '0;
+    clear_contrast();
+
+    // inputs of the design
+    rx_data = '0;
+    rx_valid = 1'b0;
+    rx_frame = 1'b0;
+    enc_data = '0;
+    enc_valid = 1'b0;
+    paddr = '0;
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    pwdata = '0;
+
+    part_index++;
+    void'($urandom(seed));
+    start_watchdog();
+  endtask
+
   initial begin
-    longint limit_ns;
+    string parts[$];
+    string failed;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     void'($urandom(seed));
-    limit_ns = 60_000;
-    fork
-      begin
-        #(limit_ns * 1.0);
-        fail($sformatf("watchdog after %0d ns in run %s", limit_ns, test_name));
-        $display("BENCH FAIL");
-        $finish;
-      end
-    join_none
-    power_up();
+    start_watchdog();
     case (test_name)
-      "workload": run_workload();
-      "registers": run_registers();
-      "residue": run_residue();
-      "frames": run_frames();
-      "close": run_close();
-      "apply": run_apply();
-      "transmit": run_transmit();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "rx_invert": run_rx_invert();
-      "tx_invert": run_tx_invert();
-      "invert_apply": run_invert_apply();
-      default: fail($sformatf("unknown run %s", test_name));
+      "inversion": parts = {"rx_invert", "tx_invert", "invert_apply"};
+      "split": parts = {"split_ignored", "split_weights", "split_marker", "split_apply", "split_registers"};
+      default: ;
     endcase
-    run_cycles(20);
-    if (rx.expected.size() != 0) fail($sformatf("%0d LLR beats never appeared", rx.expected.size()));
-    $display("FIGURE cycles %0d", cycle);
-    $display("run %s: %0d LLR beats, %0d TX steps, %0d underrun cycles, %0d markers ignored while a half drained",
-             test_name, llr_beats, tx_steps, underrun_cycles, markers_ignored);
-    if (errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL (%0d errors)", errors);
+
+    if (parts.size() == 0) begin
+      run_test(test_name);
+      $display("FIGURE cycles %0d", cycle);
+      $display("run %s: %s", test_name, run_counts());
+      if (errors == 0) $display("BENCH PASS");
+      else $display("BENCH FAIL (%0d errors)", errors);
+    end else begin
+      // nothing is checked between the parts, and the run passes only if every part passes
+      failed = "";
+      foreach (parts[i]) begin
+        if (i > 0) restart_bench();
+        part = parts[i];
+        $display("part %s", part);
+        run_test(part);
+        checking = 1'b0;
+        if (errors == 0) begin
+          $display("part %s: %0d cycles, %s, passed", part, cycle, run_counts());
+        end else begin
+          $display("part %s: %0d cycles, %s, failed (%0d errors)", part, cycle, run_counts(), errors);
+          failed = (failed == "") ? part : {failed, ", ", part};
+        end
+      end
+      $display("FIGURE cycles %0d", earlier_cycles + cycle);
+      if (failed == "") $display("BENCH PASS");
+      else $display("BENCH FAIL (failed parts: %s)", failed);
+    end
     $finish;
   end
 
