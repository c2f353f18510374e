diff --git a/model/mdm_model_pkg.sv b/model/mdm_model_pkg.sv
index afd43ef..98e80b9 100644
--- a/model/mdm_model_pkg.sv
+++ b/model/mdm_model_pkg.sv
@@ -8,6 +8,9 @@ package mdm_model_pkg;
   localparam int HALF_BITS = 16384;
   localparam int ENCODER_BEATS_PER_HALF = 256;
 
+  // tx_invert reaches the pins with the core's enables, in the second cycle after the shadow load
+  localparam int TX_INVERT_CYCLES = 2;
+
   // register offsets
   localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
   localparam logic [11:0] ADDRESS_WEIGHTS = 12'h004;
@@ -19,6 +22,8 @@ package mdm_model_pkg;
   typedef struct packed {
     bit         rx_enable;
     bit         tx_enable;
+    bit         rx_invert;
+    bit         tx_invert;
     bit [7:0]   w16;
     bit [7:0]   w64;
     bit [255:0] pattern;
@@ -37,7 +42,9 @@ package mdm_model_pkg;
   endfunction
 
   // returns b0 in [3:0], b1 in [7:4], b2 in [11:8]
-  function automatic bit [11:0] demap_dimension(bit format, byte sample, bit [7:0] w16, bit [7:0] w64);
+  // With negate set the product is that of -y, so -128 is taken as +128 and not wrapped.
+  function automatic bit [11:0] demap_dimension(bit format, byte sample, bit [7:0] w16, bit [7:0] w64,
+                                                bit negate = 1'b0);
     int weight;
     int product;
     int u;
@@ -48,7 +55,7 @@ package mdm_model_pkg;
     bit [3:0] l1;
     bit [3:0] l2;
     weight = format ? int'(w64) : int'(w16);
-    product = weight * int'(sample);
+    product = weight * (negate ? -int'(sample) : int'(sample));
     u = (product < 0) ? -product : product;
     if (!format) begin
       int k;
@@ -107,7 +114,7 @@ package mdm_model_pkg;
 
   // LLRs of one beat in stream order
   function automatic llr_queue_t beat_llrs(int lanes, bit [16*MAX_LANES-1:0] data, bit [255:0] pattern,
-                                           int slot, bit [7:0] w16, bit [7:0] w64);
+                                           int slot, bit [7:0] w16, bit [7:0] w64, bit rx_invert = 1'b0);
     llr_queue_t llrs;
     for (int lane = 0; lane < lanes; lane++) begin
       bit format;
@@ -115,7 +122,7 @@ package mdm_model_pkg;
       bit [11:0] quadrature;
       format = lane_format(pattern, slot, lane);
       in_phase = demap_dimension(format, byte'(data[16*lane +: 8]), w16, w64);
-      quadrature = demap_dimension(format, byte'(data[16*lane+8 +: 8]), w16, w64);
+      quadrature = demap_dimension(format, byte'(data[16*lane+8 +: 8]), w16, w64, rx_invert);
       llrs.push_back(in_phase[3:0]);
       llrs.push_back(in_phase[7:4]);
       if (format) llrs.push_back(in_phase[11:8]);
@@ -143,6 +150,17 @@ package mdm_model_pkg;
     return b0 ? 4'(-magnitude) : 4'(magnitude);
   endfunction
 
+  // tx_invert negates the Q level of every lane after the output registers
+  function automatic bit [8*MAX_LANES-1:0] invert_quadrature(int lanes, bit [8*MAX_LANES-1:0] levels);
+    for (int lane = 0; lane < lanes; lane++) levels[8*lane+4 +: 4] = 4'(-levels[8*lane+4 +: 4]);
+    return levels;
+  endfunction
+
+  // first cycle whose step shows a new tx_invert, for a shadow load at the end of load_cycle
+  function automatic longint tx_invert_from(longint load_cycle);
+    return load_cycle + TX_INVERT_CYCLES;
+  endfunction
+
   // receive path: stream, framing and drain order
 
   class rx_model;
@@ -190,7 +208,7 @@ package mdm_model_pkg;
         slot = 0;
         active = shadow;
       end
-      llrs = beat_llrs(lanes, data, active.pattern, slot, active.w16, active.w64);
+      llrs = beat_llrs(lanes, data, active.pattern, slot, active.w16, active.w64, active.rx_invert);
       foreach (llrs[i]) begin
         half_llrs[fill] = llrs[i];
         fill++;
diff --git a/tb/mdm_slice_tb.sv b/tb/mdm_slice_tb.sv
index 8b16fd9..8631920 100644
--- a/tb/mdm_slice_tb.sv
+++ b/tb/mdm_slice_tb.sv
@@ -179,11 +179,26 @@ module mdm_slice_tb;
   bit fork_open = 1'b0;
   bit [255:0] fork_pattern = '0;
 
+  // A tx_invert change is open from the APPLY write until a step shows it. The shadow load waits
+  // for the request to pass two synchronizer flops, so the earliest load ends cycle write + 2.
+  localparam int REQUEST_SYNC_CYCLES = 2;
+  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
+  bit tx_invert_now = 1'b0;
+  bit tx_invert_open = 1'b0;
+  longint apply_write_cycle = NEVER;
+  int tx_invert_changes = 0;
+  longint tx_inverted_steps = 0;
+
   // receive checks
   int drain_index = 0;
   longint llr_beats = 0;
   int drains_seen = 0;
 
+  // receive inversion stimulus
+  bit quadrature_nonzero = 1'b0;
+  bit tally_quadrature = 1'b0;
+  int quadrature_hits[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+
   // stimulus helpers
 
   function automatic bit [16*MAX_LANES-1:0] random_samples();
@@ -198,6 +213,7 @@ module mdm_slice_tb;
         3: data[8*i +: 8] = 8'hff;
         default: data[8*i +: 8] = 8'($urandom);
       endcase
+      if (quadrature_nonzero && i % 2 == 1 && data[8*i +: 8] == 8'h00) data[8*i +: 8] = 8'h01;
     end
     return data;
   endfunction
@@ -238,6 +254,22 @@ module mdm_slice_tb;
     return $urandom;
   endfunction
 
+  // Q samples -128, 0 and +127 of inverted beats, by format
+  function automatic void tally_beat(bit [16*MAX_LANES-1:0] data);
+    int slot;
+    slot = (rx.slot + SLOTS - lanes / 2) % SLOTS;
+    for (int lane = 0; lane < lanes; lane++) begin
+      bit format;
+      format = lane_format(rx.active.pattern, slot, lane);
+      case (data[16*lane+8 +: 8])
+        8'h80: quadrature_hits[format][0]++;
+        8'h00: quadrature_hits[format][1]++;
+        8'h7f: quadrature_hits[format][2]++;
+        default: ;
+      endcase
+    end
+  endfunction
+
   // receive driver
 
   function automatic void drive_receive();
@@ -283,7 +315,7 @@ module mdm_slice_tb;
       rx_valid = 1'b1;
       rx_frame = frame;
       rx_data = data;
-      void'(rx.beat(data, frame && !ignored, shadow));
+      if (rx.beat(data, frame && !ignored, shadow) && tally_quadrature && rx.active.rx_invert) tally_beat(data);
       beats_sent++;
       last_left_residue = (rx.fill % 16) != 0;
       case (stop_mode)
@@ -362,22 +394,37 @@ module mdm_slice_tb;
     end
   endfunction
 
-  // names the copy of the pattern that would give the step seen
-  function automatic string tx_explain(longint position, int slot, bit [8*MAX_LANES-1:0] seen);
+  // names the copy of the pattern that would give the step seen, and the lanes whose Q alone is negated
+  function automatic string tx_explain(longint position, int slot, bit [8*MAX_LANES-1:0] seen,
+                                       bit [8*MAX_LANES-1:0] expected);
     string names[3];
     bit [255:0] patterns[3];
+    string negated;
+    int count;
     names = '{"staged", "applied", "shadow"};
     patterns = '{staged.pattern, applied.pattern, shadow.pattern};
     for (int i = 0; i < 3; i++) begin
       tx_state probe;
+      bit [8*MAX_LANES-1:0] levels;
       probe = new();
       probe.position = position;
       probe.slot = slot;
       probe.pattern = patterns[i];
-      if (position + probe.step_bits(lanes) <= tx_bits.available() && probe.step(lanes, tx_bits) == seen) begin
-        return $sformatf(" (matches the %s pattern)", names[i]);
+      if (position + probe.step_bits(lanes) <= tx_bits.available()) begin
+        levels = probe.step(lanes, tx_bits);
+        if (levels == seen) return $sformatf(" (matches the %s pattern, Q not negated)", names[i]);
+        if (invert_quadrature(lanes, levels) == seen) return $sformatf(" (matches the %s pattern with Q negated)", names[i]);
       end
     end
+    negated = "";
+    count = 0;
+    for (int lane = 0; lane < lanes; lane++) begin
+      if (seen[8*lane +: 4] == expected[8*lane +: 4] && seen[8*lane+4 +: 4] == 4'(-expected[8*lane+4 +: 4])) begin
+        negated = {negated, $sformatf(" %0d", lane)};
+        count++;
+      end
+    end
+    if (count > 0) return $sformatf(" (Q negated in lanes%s)", negated);
     return "";
   endfunction
 
@@ -388,6 +435,9 @@ module mdm_slice_tb;
       bit [8*MAX_LANES-1:0] seen;
       bit [8*MAX_LANES-1:0] first_expected;
       bit short;
+      bit may_change;
+      bit kept;
+      bit changed;
       longint first_position;
       seen = tx_data;
       if (tx_off_check) fail("tx_valid while transmit is disabled");
@@ -416,18 +466,37 @@ module mdm_slice_tb;
           trials.push_back(state);
         end
       end
+      // the new tx_invert may show from the second cycle after the earliest shadow load
+      may_change = tx_invert_open && cycle >= tx_invert_from(apply_write_cycle + REQUEST_SYNC_CYCLES);
       short = 1'b0;
+      kept = 1'b0;
+      changed = 1'b0;
       first_position = trials[0].position;
       first_expected = '0;
       foreach (trials[i]) begin
         bit [8*MAX_LANES-1:0] expected;
+        bit [8*MAX_LANES-1:0] inverted;
+        bit hit;
         if (trials[i].position + trials[i].step_bits(lanes) > tx_bits.available()) begin
           if (i == 0) short = 1'b1;
           continue;
         end
         expected = trials[i].step(lanes, tx_bits);
+        inverted = invert_quadrature(lanes, expected);
+        if (tx_invert_now) begin
+          inverted = expected;
+          expected = invert_quadrature(lanes, expected);
+        end
         if (i == 0) first_expected = expected;
+        hit = 1'b0;
         if (expected == seen) begin
+          hit = 1'b1;
+          kept = 1'b1;
+        end else if (may_change && inverted == seen) begin
+          hit = 1'b1;
+          changed = 1'b1;
+        end
+        if (hit) begin
           bit duplicate;
           duplicate = 1'b0;
           foreach (matched[m]) begin
@@ -441,15 +510,27 @@ module mdm_slice_tb;
           fail($sformatf("TX step %0d uses bits %0d.. of a half that is not yet full (%0d encoder beats taken)",
                          tx_steps, trials[0].position, tx_bits.beats.size()));
         end else begin
-          fail($sformatf("TX step %0d at bit %0d, slot %0d: tx_data %h, expected %h%s", tx_steps, first_position,
-                         (trials[0].slot + SLOTS - lanes / 2) % SLOTS, seen, first_expected,
-                         tx_explain(first_position, (trials[0].slot + SLOTS - lanes / 2) % SLOTS, seen)));
+          string change;
+          change = "";
+          if (tx_invert_open) change = may_change ? " or changing" : " until the earliest load";
+          fail($sformatf("TX step %0d at bit %0d, slot %0d, tx_invert %0d%s: tx_data %h, expected %h%s", tx_steps,
+                         first_position, (trials[0].slot + SLOTS - lanes / 2) % SLOTS, tx_invert_now, change,
+                         seen, first_expected,
+                         tx_explain(first_position, (trials[0].slot + SLOTS - lanes / 2) % SLOTS, seen, first_expected)));
         end
         tx_candidates.delete();
         foreach (trials[i]) if (trials[i].position <= tx_bits.available()) tx_candidates.push_back(trials[i]);
       end else begin
         tx_candidates = matched;
+        if (changed && !kept) begin
+          tx_invert_now = !tx_invert_now;
+          tx_invert_open = 1'b0;
+          tx_invert_changes++;
+          $display("cycle %0d: tx_invert %0d from TX step %0d, %0d cycles after the APPLY write", cycle,
+                   tx_invert_now, tx_steps, cycle - apply_write_cycle);
+        end
       end
+      if (tx_invert_now) tx_inverted_steps++;
       tx_started = 1'b1;
       tx_steps++;
     end else begin
@@ -486,6 +567,13 @@ module mdm_slice_tb;
     drive_encoder();
   end
 
+  // clk cycle of the last accepted apply
+  always @(posedge pclk) begin
+    if (presetn && psel && penable && pwrite && paddr[11:2] == ADDRESS_APPLY[11:2] && pwdata[0] && pready && !pslverr) begin
+      apply_write_cycle <= cycle;
+    end
+  end
+
   // APB checks
 
   always @(negedge pclk) begin
@@ -572,8 +660,9 @@ module mdm_slice_tb;
   // configuration
 
   task automatic write_staged(settings_t next, bit all = 1'b0);
-    if (all || next.rx_enable != staged.rx_enable || next.tx_enable != staged.tx_enable) begin
-      apb_write(ADDRESS_CONTROL, {30'd0, next.tx_enable, next.rx_enable});
+    if (all || next.rx_enable != staged.rx_enable || next.tx_enable != staged.tx_enable
+        || next.rx_invert != staged.rx_invert || next.tx_invert != staged.tx_invert) begin
+      apb_write(ADDRESS_CONTROL, {28'd0, next.tx_invert, next.rx_invert, next.tx_enable, next.rx_enable});
     end
     if (all || next.w16 != staged.w16 || next.w64 != staged.w64) begin
       apb_write(ADDRESS_WEIGHTS, {16'd0, next.w64, next.w16});
@@ -614,6 +703,8 @@ module mdm_slice_tb;
     shadow = next;
     fork_open = 1'b0;
     underrun_window = 1'b0;
+    tx_invert_now = next.tx_invert;
+    tx_invert_open = 1'b0;
     foreach (tx_candidates[i]) tx_candidates[i].took_new = 1'b0;
     if (previous.tx_enable && !next.tx_enable) begin
       tx_candidates.delete();
@@ -654,6 +745,10 @@ module mdm_slice_tb;
       underrun_window = 1'b1;
     end
     if (next.tx_enable) tx_off_check = 1'b0;
+    if (previous.tx_invert != next.tx_invert) begin
+      apply_write_cycle = NEVER;
+      tx_invert_open = 1'b1;
+    end
     apb_write(ADDRESS_APPLY, 32'd1);
     applied = next;
     wait_apply_done();
@@ -862,13 +957,25 @@ module mdm_slice_tb;
 
     // widths and unused bits
     apb_write(ADDRESS_CONTROL, 32'hffff_ffff);
-    apb_expect(ADDRESS_CONTROL, 32'h0000_0003);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_000f);
     apb_write(ADDRESS_CONTROL, 32'hffff_fffe);
-    apb_expect(ADDRESS_CONTROL, 32'h0000_0002);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_000e);
     apb_write(ADDRESS_CONTROL, 32'h0000_0001);
     apb_expect(ADDRESS_CONTROL, 32'h0000_0001);
+    apb_write(ADDRESS_CONTROL, 32'hffff_fff4);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0004);
+    apb_write(ADDRESS_CONTROL, 32'h0000_0008);
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0008);
     apb_write(ADDRESS_CONTROL, 32'h0000_0000);
     apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
+
+    // both invert bits return to 0 on presetn
+    apb_write(ADDRESS_CONTROL, 32'h0000_000c);
+    @(posedge pclk);
+    assert_apb_reset();
+    repeat (2) @(posedge pclk);
+    release_apb_reset();
+    apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
     apb_write(ADDRESS_WEIGHTS, 32'hffff_ffff);
     apb_expect(ADDRESS_WEIGHTS, 32'h0000_ffff);
     apb_write(ADDRESS_WEIGHTS, 32'h5a5a_a55a);
@@ -1292,8 +1399,10 @@ module mdm_slice_tb;
     check_status(1'b1, 1'b1, 1'b1);
     check_underruns();
 
-    // apply while rst_n is asserted
+    // apply while rst_n is asserted, the reloads then carry both invert bits
     other = random_settings(1'b1, 1'b1);
+    other.rx_invert = 1'b1;
+    other.tx_invert = 1'b1;
     write_staged(other);
     assert_core_reset();
     markers_blocked++;
@@ -1339,6 +1448,8 @@ module mdm_slice_tb;
     apply_settings(random_settings(1'b0, 1'b0));
     apply_settings(random_settings(1'b1, 1'b0));
     setup = random_settings(1'b1, 1'b1);
+    setup.rx_invert = 1'b1;
+    setup.tx_invert = 1'b1;
     apply_settings(setup);
     enc_run = 1'b1;
     rx_run = 1'b1;
@@ -1388,6 +1499,143 @@ module mdm_slice_tb;
     wait_drained();
   endtask
 
+  task automatic stop_receive(settings_t setup);
+    rx_run = 1'b0;
+    run_cycles(20);
+    setup.rx_enable = 1'b0;
+    apply_settings(setup);
+    wait_drained();
+  endtask
+
+  task automatic run_rx_invert();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b1);
+    setup.rx_invert = 1'b1;
+
+    // small weights, with which Q.b0 of -128 in 64QAM is +5 against +4 for -127
+    setup.w16 = 8'd2;
+    setup.w64 = 8'd4;
+    apply_settings(setup);
+    tally_quadrature = 1'b1;
+    enc_run = 1'b1;
+    rx_run = 1'b1;
+    idle_one_in = 16;
+    align();
+    marker_gap_min = 40;
+    marker_gap_max = 300;
+    run_cycles(1200);
+
+    // weights of 1, where the floor decides most Q.b0 values
+    setup.w16 = 8'd1;
+    setup.w64 = 8'd1;
+    setup.pattern = random_pattern();
+    apply_settings(setup);
+    marker_request = 1'b1;
+    run_cycles(900);
+
+    // larger weights, where the LLRs saturate
+    setup.w16 = 8'($urandom_range(20, 160));
+    setup.w64 = 8'($urandom_range(20, 160));
+    apply_settings(setup);
+    marker_request = 1'b1;
+    run_cycles(900);
+    stop_receive(setup);
+    $display("inverted Q samples -128, 0, +127: 16QAM %0d, %0d, %0d; 64QAM %0d, %0d, %0d",
+             quadrature_hits[0][0], quadrature_hits[0][1], quadrature_hits[0][2],
+             quadrature_hits[1][0], quadrature_hits[1][1], quadrature_hits[1][2]);
+    for (int format = 0; format < 2; format++) begin
+      if (quadrature_hits[format][0] == 0 || quadrature_hits[format][1] == 0 || quadrature_hits[format][2] == 0) begin
+        fail($sformatf("%s Q samples -128, 0, +127 seen %0d, %0d, %0d times", format ? "64QAM" : "16QAM",
+                       quadrature_hits[format][0], quadrature_hits[format][1], quadrature_hits[format][2]));
+      end
+    end
+  endtask
+
+  task automatic run_tx_invert();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b1);
+    setup.tx_invert = 1'b1;
+    apply_settings(setup);
+    enc_run = 1'b1;
+    rx_run = 1'b1;
+    align();
+    marker_gap_min = 100;
+    marker_gap_max = 300;
+    run_cycles(1000);
+    check_status(1'b1, 1'b1, 1'b1);
+
+    // idle cycles of an encoder pause keep tx_data at zero
+    enc_run = 1'b0;
+    run_cycles(700);
+    enc_run = 1'b1;
+    run_cycles(500);
+    if (underrun_cycles == 0) fail("the encoder pause caused no underrun");
+    check_underruns();
+
+    // new pattern and weights with tx_invert kept
+    setup.pattern = random_pattern();
+    setup.w16 = 8'($urandom_range(6, 90));
+    apply_settings(setup);
+    marker_request = 1'b1;
+    run_cycles(800);
+
+    // a restart keeps tx_invert
+    setup.tx_enable = 1'b0;
+    apply_settings(setup);
+    run_cycles(100);
+    setup.tx_enable = 1'b1;
+    apply_settings(setup);
+    run_cycles(800);
+    stop_receive(setup);
+    if (tx_inverted_steps == 0) fail("no TX step was checked with tx_invert set");
+  endtask
+
+  // one apply that changes the invert bits, with both paths in traffic
+  task automatic change_inversion(settings_t setup);
+    settings_t previous;
+    int changes;
+    previous = shadow;
+    changes = tx_invert_changes;
+    apply_settings(setup);
+    if (previous.tx_invert != setup.tx_invert && tx_invert_changes != changes + 1) begin
+      fail($sformatf("no TX step showed tx_invert %0d before the apply ended", setup.tx_invert));
+    end
+
+    // the first marker after the load is the first beat demapped with the new rx_invert
+    marker_request = 1'b1;
+    run_cycles(400);
+  endtask
+
+  task automatic run_invert_apply();
+    settings_t setup;
+    setup = random_settings(1'b1, 1'b1);
+    apply_settings(setup);
+    quadrature_nonzero = 1'b1;
+    enc_run = 1'b1;
+    rx_run = 1'b1;
+    align();
+    marker_gap_min = 80;
+    marker_gap_max = 250;
+    run_cycles(600);
+
+    // each bit on, then off
+    for (int round = 0; round < 4; round++) begin
+      if (round % 2 == 0) setup.rx_invert = !setup.rx_invert;
+      else setup.tx_invert = !setup.tx_invert;
+      change_inversion(setup);
+    end
+
+    // both bits with new weights and pattern
+    setup.rx_invert = 1'b1;
+    setup.tx_invert = 1'b1;
+    setup.w16 = 8'($urandom_range(6, 90));
+    setup.w64 = 8'($urandom_range(6, 90));
+    setup.pattern = random_pattern();
+    change_inversion(setup);
+    if (tx_invert_changes != 3) fail($sformatf("tx_invert changed %0d times, expected 3", tx_invert_changes));
+    stop_receive(setup);
+  endtask
+
   // run selection
 
   initial begin
@@ -1416,6 +1664,9 @@ module mdm_slice_tb;
       "transmit": run_transmit();
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
+      "rx_invert": run_rx_invert();
+      "tx_invert": run_tx_invert();
+      "invert_apply": run_invert_apply();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     run_cycles(20);
