module sequencer_tb;

  logic clk;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  localparam int CONFIGS = 6;

  logic [CONFIGS-1:0] done;
  logic [CONFIGS-1:0] covered;
  int                 mismatches [CONFIGS];

  // every lane count with both adoption rules
  for (genvar lanes = 6; lanes <= 10; lanes += 2) begin : g_lanes
    for (genvar adopt = 0; adopt < 2; adopt++) begin : g_adopt
      localparam int INDEX = lanes - 6 + adopt;

      sequencer_pair #(
        .LANES         (lanes),
        .ADOPT_AT_WRAP (adopt[0])
      ) u_pair (
        .clk        (clk),
        .done       (done[INDEX]),
        .covered    (covered[INDEX]),
        .mismatches (mismatches[INDEX])
      );
    end
  end

  initial begin
    int total_mismatches;

    wait (&done);
    total_mismatches = 0;
    foreach (mismatches[index]) total_mismatches += mismatches[index];
    if (total_mismatches == 0 && &covered) begin
      $display("SEQUENCER PASS");
    end else if (total_mismatches != 0) begin
      $display("SEQUENCER FAIL: %0d mismatches", total_mismatches);
    end else begin
      $display("SEQUENCER FAIL: a configuration missed a case");
    end
    $finish;
  end

endmodule

module sequencer_pair #(
  parameter int LANES = 8,
  parameter bit ADOPT_AT_WRAP = 1'b0
) (
  input  logic clk,
  output logic done,
  output logic covered,
  output int   mismatches
);

  localparam int SLOTS_PER_STEP = LANES / 2;

  logic               reset;
  logic               restart;
  logic               step;
  logic [255:0]       pattern_next;
  logic [LANES-1:0]   format;
  logic [LANES*6-1:0] offset;
  logic [5:0]         total;
  logic [LANES-1:0]   expected_format;
  logic [LANES*6-1:0] expected_offset;
  logic [5:0]         expected_total;

  slot_sequencer #(
    .LANES         (LANES),
    .ADOPT_AT_WRAP (ADOPT_AT_WRAP)
  ) u_sequencer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .pattern_next (pattern_next),
    .restart      (restart),
    .step         (step),
    .format       (format),
    .offset       (offset),
    .total        (total)
  );

  slot_sequencer_rotating #(
    .LANES         (LANES),
    .ADOPT_AT_WRAP (ADOPT_AT_WRAP)
  ) u_reference (
    .clk          (clk),
    .reset        (reset),
    .pattern_next (pattern_next),
    .restart      (restart),
    .step         (step),
    .format       (expected_format),
    .offset       (expected_offset),
    .total        (expected_total)
  );

  function automatic logic [255:0] random_pattern();
    logic [255:0] pattern;
    for (int part = 0; part < 8; part++) pattern[32*part +: 32] = $urandom;
    case ($urandom_range(15))
      0: pattern = '0;
      1: pattern = '1;
      2: pattern = 256'd3 << (2 * $urandom_range(127));
      3: pattern = ~(256'd3 << (2 * $urandom_range(127)));
      4: pattern = {128{2'b01}};
      default: ;
    endcase
    return pattern;
  endfunction

  // the step after the one at this slot begins at slot 0
  function automatic bit into_slot_0(input int position);
    return (position + SLOTS_PER_STEP) % 128 == 0;
  endfunction

  // the step after the one at this slot runs past slot 127 without beginning at slot 0
  function automatic bit past_127(input int position);
    int stepped;
    stepped = (position + SLOTS_PER_STEP) % 128;
    return stepped != 0 && stepped + SLOTS_PER_STEP > 128;
  endfunction

  // counts of the cases reached
  int steps;
  int aligned_steps;
  int aligned_changes;
  int early_changes;
  int unaligned_wraps;
  int unaligned_changes;
  int due_holds;
  int restart_holds;
  int restart_hold_changes;
  int underrun_holds;
  int underrun_hold_changes;
  int slot_0_take_changes;
  int restarts;
  int restart_changes;
  int resets;
  int compared;

  // mismatches that follow a matching cycle, by what the edge before them did
  int onsets [string];

  initial begin
    int    position;
    int    mode;
    int    segment;
    int    restart_run;
    int    reset_run;
    int    hold_run;
    int    step_percent;
    int    restart_per_mille;
    int    last_change;
    bit    armed;
    bit    matched;
    bit    first_onset;
    bit    changed;
    bit    stepped_since_restart;
    bit    slot_0_hold;
    string event_name;
    int    cycles;
    string shortfall;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    done = 1'b0;
    covered = 1'b0;
    mismatches = 0;
    {steps, aligned_steps, aligned_changes, early_changes, unaligned_wraps, unaligned_changes, due_holds} = '0;
    {restart_holds, restart_hold_changes, underrun_holds, underrun_hold_changes, slot_0_take_changes} = '0;
    {restarts, restart_changes, resets, compared} = '0;

    reset = 1'b1;
    restart = 1'b0;
    step = 1'b0;
    pattern_next = random_pattern();
    position = 0;
    armed = 1'b0;
    matched = 1'b1;
    segment = 0;
    restart_run = 0;
    reset_run = 3;
    hold_run = 0;
    step_percent = 100;
    restart_per_mille = 0;
    last_change = -100;
    stepped_since_restart = 1'b0;
    event_name = "a reset";

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // compare the registers of the last edge
      armed = armed || reset;
      if (armed) compared++;
      if (armed && (format !== expected_format || offset !== expected_offset || total !== expected_total)) begin
        first_onset = matched && !onsets.exists(event_name);
        if (matched) begin
          if (first_onset) onsets[event_name] = 0;
          onsets[event_name]++;
        end
        matched = 1'b0;
        mismatches++;
        if (mismatches <= 5 || first_onset) begin
          $display("sequencer mismatch: LANES=%0d ADOPT_AT_WRAP=%0d cycle %0d slot %0d after %s: ",
                   LANES, ADOPT_AT_WRAP, cycle, position, event_name,
                   "format %h offset %h total %0d, expected %h %h %0d",
                   format, offset, total, expected_format, expected_offset, expected_total);
        end
      end else begin
        matched = 1'b1;
      end

      // traffic segments
      if (segment == 0) begin
        segment = $urandom_range(3000, 20);
        mode = $urandom_range(5);
        case (mode)
          0: begin step_percent = 100; restart_per_mille = 0; end
          1: begin step_percent = 50; restart_per_mille = 3; end
          2: begin step_percent = 90; restart_per_mille = 30; end
          3: begin step_percent = 100; restart_per_mille = 0; restart_run = $urandom_range(12, 1); end
          4: begin step_percent = 10; restart_per_mille = 5; end
          default: begin step_percent = 97; restart_per_mille = 2; end
        endcase
      end
      segment--;

      // a core reset in mid-run
      if (reset_run > 0) begin
        reset_run--;
      end else if ($urandom_range(4999) == 0) begin
        reset_run = $urandom_range(3, 1);
        resets++;
      end
      reset = reset_run > 0;

      if (restart_run > 0) begin
        restart = 1'b1;
        restart_run--;
      end else begin
        restart = $urandom_range(999) < restart_per_mille;
      end

      // A step at slot 0 waits now and then, as for the first half after a
      // restart or in an underrun.
      if (hold_run == 0 && position == 0 && $urandom_range(3) == 0) hold_run = $urandom_range(30, 1);
      if (hold_run > 0) begin
        step = 1'b0;
        hold_run--;
      end else begin
        step = $urandom_range(99) < step_percent;
      end

      // pattern changes at random, with a restart, around steps into slot 0 and past slot 127,
      // and while a step at slot 0 waits or is taken
      changed = $urandom_range(31) == 0;
      if (restart && $urandom_range(1) == 0) changed = 1'b1;
      if ((into_slot_0(position) || past_127(position)) && $urandom_range(1) == 0) changed = 1'b1;
      if ((into_slot_0((position + SLOTS_PER_STEP) % 128) || past_127((position + SLOTS_PER_STEP) % 128)) &&
          $urandom_range(1) == 0) changed = 1'b1;
      if (position == 0 && $urandom_range(2) == 0) changed = 1'b1;
      if (changed) begin
        pattern_next = random_pattern();
        last_change = cycle;
      end

      slot_0_hold = !reset && !restart && !step && position == 0;
      if (!reset && restart) begin
        restarts++;
        if (changed) restart_changes++;
      end
      if (slot_0_hold && !stepped_since_restart) begin
        restart_holds++;
        if (changed) restart_hold_changes++;
      end
      if (slot_0_hold && stepped_since_restart) begin
        underrun_holds++;
        if (changed) underrun_hold_changes++;
      end
      if (!reset && !restart && step && position == 0 && changed) slot_0_take_changes++;
      if (!reset && !restart && step && into_slot_0(position)) begin
        aligned_steps++;
        if (changed) aligned_changes++;
      end
      if (!reset && !restart && step && into_slot_0((position + SLOTS_PER_STEP) % 128) && changed) early_changes++;
      if (!reset && !restart && step && past_127(position)) begin
        unaligned_wraps++;
        if (cycle - last_change <= 3) unaligned_changes++;
      end
      if (!reset && !restart && !step && (into_slot_0(position) || past_127(position))) due_holds++;

      // what the next edge does, for the mismatch lines
      if (reset) event_name = "a reset";
      else if (restart) event_name = "a restart";
      else if (slot_0_hold) event_name = "slot 0 held";
      else if (!step) event_name = "a held step";
      else if (position == 0) event_name = "slot 0 taken";
      else if (into_slot_0(position)) event_name = "a step into slot 0";
      else if (past_127(position)) event_name = "a step past slot 127";
      else event_name = "a step";
      if (changed) event_name = {event_name, " with a new pattern"};

      // slot position of the next edge
      if (reset || restart) begin
        position = 0;
        stepped_since_restart = 1'b0;
      end else if (step) begin
        steps++;
        position = (position + SLOTS_PER_STEP) % 128;
        stepped_since_restart = 1'b1;
      end
    end

    covered = compared + 10 >= cycles && aligned_steps >= 100 && aligned_changes >= 20 && early_changes >= 20 &&
              due_holds >= 20 && restarts >= 50 && restart_changes >= 20 && restart_hold_changes >= 20 &&
              underrun_hold_changes >= 20 && slot_0_take_changes >= 20 && resets >= 3 &&
              (128 % SLOTS_PER_STEP == 0 || (unaligned_wraps >= 200 && unaligned_changes >= 50));
    shortfall = covered ? "" : ", too few cases";
    $display("sequencer test: LANES=%0d ADOPT_AT_WRAP=%0d: %0d cycles compared, %0d steps, ",
             LANES, ADOPT_AT_WRAP, compared, steps,
             "%0d steps into slot 0 (%0d with a new pattern, %0d a step before), ", aligned_steps, aligned_changes, early_changes,
             "%0d past slot 127 (%0d with a new pattern within 3 cycles), ", unaligned_wraps, unaligned_changes,
             "%0d cycles held before either, ", due_holds,
             "slot 0 held %0d cycles after a restart (%0d with a new pattern) and %0d after a step (%0d), ",
             restart_holds, restart_hold_changes, underrun_holds, underrun_hold_changes,
             "%0d new patterns as slot 0 is taken, ", slot_0_take_changes,
             "%0d restarts (%0d with a new pattern), %0d resets, %0d mismatches%s",
             restarts, restart_changes, resets, mismatches, shortfall);
    if (onsets.size() > 0) begin
      string listed;
      listed = "";
      foreach (onsets[name]) listed = {listed, listed == "" ? "" : ", ", $sformatf("%0d after %s", onsets[name], name)};
      $display("sequencer onsets: LANES=%0d ADOPT_AT_WRAP=%0d: mismatches began %s", LANES, ADOPT_AT_WRAP, listed);
    end
    done = 1'b1;
  end

endmodule
