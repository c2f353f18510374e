module sequencer_tb;

  logic clk;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  localparam int CONFIGS = 6;

  logic [CONFIGS-1:0] done;
  logic [CONFIGS-1:0] covered;
  int                 mismatches [CONFIGS];

  // every lane count with both wrap rules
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

  // the next step starts at slot 0 or runs past slot 127
  function automatic bit wraps(input int position);
    int stepped;
    stepped = (position + SLOTS_PER_STEP) % 128;
    return stepped == 0 || stepped + SLOTS_PER_STEP > 128;
  endfunction

  // counts of the cases reached
  int steps;
  int wrap_steps;
  int unaligned_wraps;
  int wrap_holds;
  int restarts;
  int restart_changes;
  int wrap_changes;
  int early_changes;
  int resets;
  int compared;

  initial begin
    int    position;
    int    mode;
    int    segment;
    int    restart_run;
    int    reset_run;
    int    step_percent;
    int    restart_per_mille;
    bit    armed;
    bit    changed;
    int    cycles;
    string shortfall;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    done = 1'b0;
    covered = 1'b0;
    mismatches = 0;
    {steps, wrap_steps, unaligned_wraps, wrap_holds, restarts} = '0;
    {restart_changes, wrap_changes, early_changes, resets, compared} = '0;

    reset = 1'b1;
    restart = 1'b0;
    step = 1'b0;
    pattern_next = random_pattern();
    position = 0;
    armed = 1'b0;
    segment = 0;
    restart_run = 0;
    reset_run = 3;
    step_percent = 100;
    restart_per_mille = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // compare the registers of the last edge
      armed = armed || reset;
      if (armed) compared++;
      if (armed && (format !== expected_format || offset !== expected_offset || total !== expected_total)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("sequencer mismatch: LANES=%0d ADOPT_AT_WRAP=%0d cycle %0d slot %0d: format %h offset %h total %0d, expected %h %h %0d",
                   LANES, ADOPT_AT_WRAP, cycle, position, format, offset, total,
                   expected_format, expected_offset, expected_total);
        end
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
      step = $urandom_range(99) < step_percent;

      // pattern changes at random, with a restart and around a wrap
      changed = $urandom_range(31) == 0;
      if (restart && $urandom_range(1) == 0) changed = 1'b1;
      if ((wraps(position) || wraps((position + SLOTS_PER_STEP) % 128)) && $urandom_range(1) == 0) changed = 1'b1;
      if (changed) pattern_next = random_pattern();

      if (!reset && restart) begin
        restarts++;
        if (changed) restart_changes++;
      end
      if (!reset && !restart && wraps(position)) begin
        if (step) begin
          wrap_steps++;
          if ((position + SLOTS_PER_STEP) % 128 != 0) unaligned_wraps++;
          if (changed) wrap_changes++;
        end else begin
          wrap_holds++;
        end
      end
      if (!reset && !restart && step && wraps((position + SLOTS_PER_STEP) % 128) && changed) early_changes++;

      // slot position of the next edge
      if (reset || restart) begin
        position = 0;
      end else if (step) begin
        steps++;
        position = (position + SLOTS_PER_STEP) % 128;
      end
    end

    covered = compared + 10 >= cycles && wrap_steps >= 200 && wrap_holds >= 20 && restarts >= 50 && restart_changes >= 20 &&
              wrap_changes >= 20 && early_changes >= 20 && resets >= 3 &&
              (128 % SLOTS_PER_STEP == 0 || unaligned_wraps >= 20);
    shortfall = covered ? "" : ", too few cases";
    $display("sequencer test: LANES=%0d ADOPT_AT_WRAP=%0d: %0d cycles compared, %0d steps, ",
             LANES, ADOPT_AT_WRAP, compared, steps,
             "%0d wraps (%0d past slot 0, %0d cycles held), ", wrap_steps, unaligned_wraps, wrap_holds,
             "%0d restarts (%0d with a new pattern), ", restarts, restart_changes,
             "%0d new patterns at a wrap and %0d a step before, ", wrap_changes, early_changes,
             "%0d resets, %0d mismatches%s", resets, mismatches, shortfall);
    done = 1'b1;
  end

endmodule
