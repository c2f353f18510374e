module underrun_crossing_tb;

  // times are whole picoseconds
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CLK_PERIOD = 943;
  localparam longint PCLK_PERIOD = 10000;
  // a crossing path's maximum-delay constraint
  localparam longint PATH_DELAY = 943;
  // The value shown in the pclk cycle that ends at a rising edge was taken by the
  // first synchronizer flops two pclk edges before that edge (20,000 ps), from a
  // Gray word that reached them through at most 943 ps, and the Gray word is
  // registered from the count one clk cycle (943 ps) behind: at most 21,886 ps
  // back to a time at which the count held the value. At 10.6 clk cycles a pclk
  // cycle the two clk-side terms stay under a fifth of a pclk cycle, within the
  // third, so the bound checked is the interface's three pclk cycles, 30,000 ps.
  localparam longint LAG = 3 * PCLK_PERIOD;
  localparam longint DESIGN_LAG = 2 * PCLK_PERIOD + PATH_DELAY + CLK_PERIOD;
  localparam longint DRIVE = 100;
  localparam longint SEARCH = 20 * PCLK_PERIOD;
  localparam int     HISTORY = 16384;
  localparam int     EDGES = 64;

  logic        clk;
  logic        pclk;
  logic        reset;
  logic        apb_reset;
  logic        tx_underrun;
  logic [15:0] status_underruns;
  logic        cfg_configured;
  logic        cfg_tx_enable;
  longint      pclk_first;
  bit          stress;

  // clk at 943 ps, pclk at 10 ns from a random phase
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_first = PCLK_PERIOD + longint'($urandom_range(PCLK_PERIOD - 1));
    #(pclk_first - PCLK_PERIOD / 2);
    forever begin
      #(PCLK_PERIOD / 2) pclk = 1'b1;
      #(PCLK_PERIOD / 2) pclk = 1'b0;
    end
  end

  // Transmit is enabled in the applied copy, so the core's own reload after
  // each core reset enables it
  config_sync u_dut (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .apply_start       (1'b0),
    .applied_rx_enable (1'b0),
    .applied_tx_enable (1'b1),
    .applied_w16       (8'd0),
    .applied_w64       (8'd0),
    .applied_pattern   (256'd0),
    .apply_busy        (),
    .status_configured (),
    .status_rx_aligned (),
    .status_tx_running (),
    .status_underruns  (status_underruns),
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .rx_aligned        (1'b0),
    .tx_running        (1'b0),
    .tx_underrun       (tx_underrun),
    .cfg_configured    (cfg_configured),
    .cfg_rx_enable     (),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_pattern       (),
    .cfg_w16           (),
    .cfg_w64           (),
    .cfg_k16           (),
    .cfg_k64_2         (),
    .cfg_k64_4         (),
    .cfg_k64_6         (),
    .cfg_k64_10        (),
    .cfg_k64_12        ()
  );

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic logic [15:0] gray_value(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  function automatic int ones(input logic [15:0] word);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) count += int'(word[bit_index]);
    return count;
  endfunction

  function automatic longint next_pclk_rise(input longint time_ps);
    if (time_ps < pclk_first) return pclk_first;
    return pclk_first + ((time_ps - pclk_first) / PCLK_PERIOD + 1) * PCLK_PERIOD;
  endfunction

  // history of the core count and of the Gray word registered from it, one entry a change
  longint      change_time [HISTORY];
  logic [15:0] change_value [HISTORY];
  int          changes;
  longint      gray_time [HISTORY];
  logic [15:0] gray_word [HISTORY];
  int          gray_changes;

  initial begin
    change_time[0] = 0;
    change_value[0] = 16'd0;
    changes = 1;
    gray_time[0] = 0;
    gray_word[0] = 16'd0;
    gray_changes = 1;
  end

  always @(u_dut.underrun_count) begin
    change_time[changes % HISTORY] = now_ps();
    change_value[changes % HISTORY] = u_dut.underrun_count;
    changes++;
  end

  always @(u_dut.underrun_gray) begin
    gray_time[gray_changes % HISTORY] = now_ps();
    gray_word[gray_changes % HISTORY] = u_dut.underrun_gray;
    gray_changes++;
  end

  // the latest time at which the count (or the Gray word) held a value, or -1 if not within SEARCH before now
  function automatic longint last_held(input logic [15:0] value, input longint now, input bit of_gray = 1'b0);
    longint held_until;
    int     count;
    count = of_gray ? gray_changes : changes;
    held_until = now;
    for (int entry = count - 1; entry >= 0 && entry > count - HISTORY; entry--) begin
      if ((of_gray ? gray_word[entry % HISTORY] : change_value[entry % HISTORY]) == value) return held_until;
      held_until = of_gray ? gray_time[entry % HISTORY] : change_time[entry % HISTORY];
      if (held_until < now - SEARCH) return -1;
    end
    return -1;
  endfunction

  // the clk edges at which core resets cleared the count (the first edge with
  // reset high) and the first edges after their releases (reset low again)
  longint      clear_edges [EDGES];
  longint      release_edges [EDGES];
  logic [15:0] cleared_counts [EDGES];
  // the Gray word before each of those edges, the one that a clear there can tear
  logic [15:0] clear_grays [EDGES];
  logic [15:0] release_grays [EDGES];
  int          clears;
  int          releases;

  // the latest clear (or release) from from_ps to to_ps, or -1
  function automatic int edge_within(input bit release_list, input longint from_ps, input longint to_ps);
    int count;
    count = release_list ? releases : clears;
    for (int entry = count - 1; entry >= 0 && entry > count - EDGES; entry--) begin
      longint edge_ps;
      edge_ps = release_list ? release_edges[entry % EDGES] : clear_edges[entry % EDGES];
      if (edge_ps < from_ps) return -1;
      if (edge_ps <= to_ps) return entry;
    end
    return -1;
  endfunction

  // count rule, and the last clk edge at which the count did not rise
  logic [15:0] expected_count;
  longint      last_flat;
  longint      last_clear;
  longint      last_release;
  logic        reset_seen;
  int          count_mismatches;
  int          saturations;
  int          reloads;
  int          rises_after_reload;
  longint      first_rise_wait;
  bit          risen_since_release;
  logic        configured_seen;

  task automatic fail_count(input string message);
    count_mismatches++;
    if (count_mismatches <= 10) $display("underrun crossing count: %0d ps: %s", now_ps(), message);
  endtask

  initial begin
    expected_count = 16'd0;
    last_flat = 0;
    last_clear = -SEARCH;
    last_release = -SEARCH;
    reset_seen = 1'b0;
    configured_seen = 1'b0;
    {count_mismatches, saturations, reloads, rises_after_reload, clears, releases} = '0;
    first_rise_wait = -1;
    risen_since_release = 1'b1;
  end

  always @(posedge clk) begin
    logic [15:0] count_before;
    logic        rose;
    count_before = expected_count;
    rose = !reset && tx_underrun && expected_count != 16'hffff;
    if (reset) expected_count = 16'd0;
    else if (rose) expected_count = expected_count + 16'd1;
    if (!rose) last_flat = now_ps();
    if (rose && expected_count == 16'hffff) saturations++;
    if (reset && !reset_seen) begin
      clear_edges[clears % EDGES] = now_ps();
      cleared_counts[clears % EDGES] = count_before;
      clear_grays[clears % EDGES] = u_dut.underrun_gray;
      clears++;
      last_clear = now_ps();
    end
    if (!reset && reset_seen) begin
      release_edges[releases % EDGES] = now_ps();
      release_grays[releases % EDGES] = u_dut.underrun_gray;
      releases++;
      last_release = now_ps();
      risen_since_release = 1'b0;
    end
    if (rose && !risen_since_release) begin
      risen_since_release = 1'b1;
      rises_after_reload++;
      if (first_rise_wait < 0 || now_ps() - last_release < first_rise_wait) first_rise_wait = now_ps() - last_release;
    end
    if (!reset && cfg_configured && !configured_seen) reloads++;
    reset_seen = reset;
    configured_seen = cfg_configured;
    #(DRIVE / 2);
    if (u_dut.underrun_count !== expected_count) begin
      fail_count($sformatf("count %0d, expected %0d", u_dut.underrun_count, expected_count));
      expected_count = u_dut.underrun_count;
    end
  end

  // checks of every pclk cycle
  bit          armed;
  int          samples;
  int          mismatches;
  int          never_held;
  int          unsettled;
  int          freezes;
  int          torn_words [3];
  int          rising_samples;
  int          settled_samples;
  longint      worst_lag [4];
  int          class_mismatches [4];
  int          window_mismatches [4];
  logic [15:0] previous_status;

  // Where a sample was taken: the first synchronizer flops took the value shown
  // in the pclk cycle that ends at a rising edge two pclk edges before it, from
  // bits launched up to 943 ps earlier. A clear at a core reset or the first clk
  // edge after its release in that 943 ps can reach some bits of the sample and
  // not others. Otherwise a sample is near a core reset if the core was in reset
  // within the 10 pclk cycles before the edge.
  localparam int AT_CLEAR = 0;
  localparam int AT_RELEASE = 1;
  localparam int NEAR = 2;
  localparam int AWAY = 3;
  localparam string WINDOW_NAME [4] = '{"sampled within 943 ps after the clear at a core reset",
                                        "sampled within 943 ps after the first clk edge after a core reset",
                                        "near a core reset",
                                        "no core reset in the last 10 pclk cycles"};
  // A mismatch in the first two windows is a torn word if the count did not
  // hold it in the last 20 pclk cycles and its Gray word is a part of the one
  // before the edge, neither all of it nor none. A tear that happens to match
  // an older count counts as another mismatch near a core reset.
  localparam string CLASS_NAME [4] = '{"torn by a clear at a core reset",
                                       "torn by a clear at the first clk edge after a core reset",
                                       "not torn, near a core reset",
                                       "not torn, no core reset in the last 10 pclk cycles"};

  function automatic bit part_of(input logic [15:0] part, input logic [15:0] word);
    return (part & ~word) == 16'd0 && part != 16'd0 && part != word;
  endfunction

  function automatic int mismatch_class(input int window, input longint edge_ps, input logic [15:0] shown, input bit unheld);
    longint taken;
    int     entry;
    taken = edge_ps - 2 * PCLK_PERIOD;
    if (window == AT_CLEAR && unheld) begin
      entry = edge_within(1'b0, taken - PATH_DELAY, taken);
      if (part_of(shown ^ (shown >> 1), clear_grays[entry % EDGES])) return AT_CLEAR;
    end
    if (window == AT_RELEASE && unheld) begin
      entry = edge_within(1'b1, taken - PATH_DELAY, taken);
      if (part_of(shown ^ (shown >> 1), release_grays[entry % EDGES])) return AT_RELEASE;
    end
    return window == AWAY ? AWAY : NEAR;
  endfunction

  function automatic int sample_class(input longint edge_ps);
    longint taken;
    taken = edge_ps - 2 * PCLK_PERIOD;
    if (edge_within(1'b0, taken - PATH_DELAY, taken) >= 0) return AT_CLEAR;
    if (edge_within(1'b1, taken - PATH_DELAY, taken) >= 0) return AT_RELEASE;
    if (reset_seen || edge_ps - last_release < 10 * PCLK_PERIOD) return NEAR;
    return AWAY;
  endfunction

  // the count now, and the core reset whose edge is in the sample's 943 ps or else the last one
  function automatic string reset_context(input int window, input longint edge_ps);
    longint      taken;
    int          entry;
    taken = edge_ps - 2 * PCLK_PERIOD;
    entry = clears - 1;
    if (window == AT_CLEAR) entry = edge_within(1'b0, taken - PATH_DELAY, taken);
    if (window == AT_RELEASE) entry = edge_within(1'b1, taken - PATH_DELAY, taken);
    if (entry < 0) return $sformatf("count %0d, no core reset", u_dut.underrun_count);
    return $sformatf("count %0d; a clear %0d ps before this pclk edge of count %0d (Gray word before it 0x%h)%s",
                     u_dut.underrun_count, edge_ps - clear_edges[entry % EDGES], cleared_counts[entry % EDGES],
                     clear_grays[entry % EDGES],
                     entry < releases ? $sformatf(", its release edge %0d ps before (Gray word before it 0x%h)",
                                                  edge_ps - release_edges[entry % EDGES], release_grays[entry % EDGES]) : "");
  endfunction

  task automatic mismatch(input int window, input longint edge_ps, input logic [15:0] shown, input bit unheld,
                          input string message);
    int kind;
    kind = mismatch_class(window, edge_ps, shown, unheld);
    mismatches++;
    class_mismatches[kind]++;
    window_mismatches[window]++;
    if (class_mismatches[kind] <= 4) begin
      $display("underrun crossing mismatch: %0d ps: %s, %s, %s; %s", edge_ps, message, WINDOW_NAME[window], CLASS_NAME[kind],
               reset_context(window, edge_ps));
    end
  endtask

  initial begin
    armed = 1'b0;
    {samples, mismatches, never_held, unsettled, freezes, rising_samples, settled_samples} = '0;
    torn_words = '{0, 0, 0};
    worst_lag = '{0, 0, 0, 0};
    class_mismatches = '{0, 0, 0, 0};
    window_mismatches = '{0, 0, 0, 0};
    previous_status = 16'd0;
  end

  // sampled 1 ps before each rising pclk edge, the end of the cycle in which the value is shown
  always @(negedge pclk) begin
    longint      edge_ps;
    longint      held;
    logic [15:0] shown;
    int          window;
    bit          settled;
    #(PCLK_PERIOD / 2 - 1);
    edge_ps = now_ps() + 1;
    shown = status_underruns;
    if (armed) begin
      samples++;
      window = sample_class(edge_ps);
      held = last_held(shown, edge_ps);
      settled = change_time[(changes - 1) % HISTORY] < edge_ps - LAG;
      if (settled) settled_samples++;
      if (held < 0) begin
        never_held++;
        mismatch(window, edge_ps, shown, 1'b1,
                 $sformatf("UNDERRUNS %0d (0x%h, Gray 0x%h), a value the count did not hold in the last %0d pclk cycles",
                           shown, shown, shown ^ (shown >> 1), SEARCH / PCLK_PERIOD));
      end else begin
        if (edge_ps - held > worst_lag[window]) worst_lag[window] = edge_ps - held;
        if (edge_ps - held > LAG) begin
          mismatch(window, edge_ps, shown, 1'b0,
                   $sformatf("UNDERRUNS %0d (0x%h, Gray 0x%h), held by the count until %0d ps before this pclk edge, over the %0d ps lag",
                             shown, shown, shown ^ (shown >> 1), edge_ps - held, LAG));
        end
      end
      // after the count stops, the final count within the lag
      if (settled && shown != u_dut.underrun_count) unsettled++;

      // a rising count must move on
      if (edge_ps - last_flat >= LAG + PCLK_PERIOD) begin
        rising_samples++;
        if (shown == previous_status) begin
          freezes++;
          if (freezes <= 10) begin
            $display("underrun crossing freeze: %0d ps: UNDERRUNS %0d in two successive pclk cycles while the count rose in every clk cycle, now %0d",
                     edge_ps, shown, u_dut.underrun_count);
          end
        end
      end

      // a synchronized Gray word that the Gray register did not hold within the lag shows that its bits were sampled apart
      if (last_held(u_dut.underrun_gray_apb, edge_ps, 1'b1) < edge_ps - LAG) begin
        torn_words[window == AT_CLEAR ? 0 : window == AT_RELEASE ? 1 : 2]++;
      end
    end
    previous_status = shown;
  end

  // stimulus
  typedef enum int {RUN, RANDOM, PAUSE} kind_t;
  typedef enum int {AIM_NONE, AIM_CLEAR, AIM_RELEASE} aim_t;

  int resets;
  int near_clears;
  int near_releases;
  int rising_resets;
  int repeat_resets;
  int long_resets;
  int stress_rises;

  initial begin
    kind_t       kind;
    aim_t        aim;
    int          cycles;
    int          segment_left;
    int          percent;
    int          reset_left;
    int          reset_width;
    int          reset_gap;
    int          saturation_runs;
    bit          wanted;
    bit          rise_after;
    longint      clear_edge;
    longint      release_edge;
    longint      target;
    longint      gap;
    logic [15:0] gray_now;
    bit          covered;
    string       shortfall;
    string       stress_note;
    int          stress_arg;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1500000;
    if (!$value$plusargs("stress=%d", stress_arg)) stress_arg = 0;
    stress = stress_arg != 0;
    {resets, near_clears, near_releases, rising_resets, repeat_resets, long_resets, stress_rises} = '0;
    apb_reset = 1'b1;
    reset = 1'b1;
    tx_underrun = 1'b0;
    segment_left = 0;
    kind = PAUSE;
    percent = 0;
    reset_left = 4;
    reset_width = 2;
    reset_gap = 0;
    aim = AIM_NONE;
    rise_after = 1'b0;
    saturation_runs = 0;

    repeat (3) @(posedge pclk);
    #(DRIVE);
    apb_reset = 1'b0;
    repeat (2) @(posedge pclk);
    armed = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE);

      // A core reset is high for 2 to 600 clk edges. A third of them clear the
      // count less than 943 ps before a pclk edge, and a third have their first
      // clk edge after the release there, so that the bits cleared at either
      // edge can reach their flops on either side of it.
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          reset_gap = $urandom_range(4) == 0 ? $urandom_range(40, 1) : $urandom_range(6000, 300);
          if (rise_after) begin
            kind = RUN;
            segment_left = $urandom_range(400, 50);
            stress_rises++;
          end
        end
      end else if (reset_gap > 0) begin
        reset_gap--;
        if (reset_gap == 0) begin
          case ($urandom_range(9))
            0: reset_width = $urandom_range(600, 100);
            1, 2, 3: reset_width = $urandom_range(30, 4);
            default: reset_width = $urandom_range(3, 2);
          endcase
          case ($urandom_range(2))
            0: aim = AIM_NONE;
            1: aim = AIM_CLEAR;
            default: aim = AIM_RELEASE;
          endcase
        end
      end
      if (reset_left == 0 && reset_gap == 0) begin
        clear_edge = now_ps() - DRIVE + CLK_PERIOD;
        release_edge = clear_edge + longint'(reset_width) * CLK_PERIOD;
        target = aim == AIM_RELEASE ? release_edge : clear_edge;
        gap = next_pclk_rise(target) - target;
        if (aim == AIM_NONE || (gap > 0 && gap < PATH_DELAY)) begin
          reset_left = reset_width;
          gray_now = u_dut.underrun_count ^ (u_dut.underrun_count >> 1);
          resets++;
          if (aim == AIM_CLEAR && ones(gray_now) >= 2) near_clears++;
          if (aim == AIM_RELEASE && ones(gray_now) >= 2) near_releases++;
          if (clear_edge - last_flat < PCLK_PERIOD) rising_resets++;
          if (clear_edge - last_release < 4 * PCLK_PERIOD) repeat_resets++;
          if (reset_width >= 100) long_resets++;
          aim = AIM_NONE;
          // stress only: the count rises from the first clk edge after the release
          rise_after = stress && $urandom_range(1) == 0;
        end
      end

      // runs of underruns in every cycle, random runs and pauses, and twice a run to saturation
      if (saturation_runs < 2 && cycle >= (2 * saturation_runs + 1) * cycles / 5 && reset_left == 0) begin
        saturation_runs++;
        kind = RUN;
        segment_left = 70000 + $urandom_range(3000);
        reset_gap = segment_left + $urandom_range(2000, 50);
      end
      if (segment_left == 0) begin
        case ($urandom_range(19))
          0, 1, 2, 3, 4, 5, 6: begin
            kind = RUN;
            segment_left = $urandom_range(9) == 0 ? $urandom_range(20000, 5000) : $urandom_range(5000, 100);
          end
          7, 8, 9, 10, 11, 12, 13: begin
            kind = RANDOM;
            segment_left = $urandom_range(5000, 100);
            case ($urandom_range(4))
              0: percent = 2;
              1: percent = 20;
              2: percent = 50;
              3: percent = 80;
              default: percent = 98;
            endcase
          end
          default: begin
            kind = PAUSE;
            segment_left = $urandom_range(1) == 0 ? $urandom_range(30, 1) : $urandom_range(800, 50);
          end
        endcase
      end
      segment_left--;
      case (kind)
        RUN: wanted = 1'b1;
        RANDOM: wanted = $urandom_range(99) < percent;
        default: wanted = 1'b0;
      endcase
      // In the slice an underrun needs transmit enabled in the core, which only
      // the reload after a core reset does: no underrun between a core reset
      // and the configured state after it. The stress mode drops that.
      tx_underrun = wanted && (stress || cfg_tx_enable);
      reset = reset_left > 0;
    end

    tx_underrun = 1'b0;
    reset = 1'b0;
    repeat (8) @(posedge pclk);
    armed = 1'b0;

    covered = samples >= 100000 && resets >= 300 && near_clears >= 80 && near_releases >= 80 && rising_resets >= 100 &&
              repeat_resets >= 20 && long_resets >= 20 && reloads >= 300 && rises_after_reload >= 100 &&
              torn_words[0] + torn_words[1] + torn_words[2] >= 20 && rising_samples >= 10000 && settled_samples >= 1000 && saturations >= 2 &&
              (!stress || stress_rises >= 100);
    shortfall = covered ? "" : ", too few cases";
    stress_note = stress ? " (stress, not required)" : "";
    if (stress) begin
      $display("underrun crossing stress: not required, the count rises from the first clk edge after %0d core releases, which the slice cannot do",
               stress_rises);
    end
    $display("underrun crossing test: %0d pclk cycles checked, %0d core resets ", samples, resets,
             "(%0d clearing two or more Gray bits within 943 ps before a pclk edge, %0d with the first clk edge after the release there, ",
             near_clears, near_releases,
             "%0d in a run, %0d within 4 pclk cycles of the last release, %0d of 100 clk edges or more), ",
             rising_resets, repeat_resets, long_resets,
             "%0d reloads, %0d first rises after a release (the earliest %0d clk edges after the first edge with reset low), ",
             reloads, rises_after_reload, first_rise_wait / CLK_PERIOD,
             "%0d torn Gray words (%0d at a clear, %0d at a release, %0d elsewhere), %0d cycles in long runs, %0d cycles after the count stopped, ",
             torn_words[0] + torn_words[1] + torn_words[2], torn_words[0], torn_words[1], torn_words[2], rising_samples, settled_samples,
             "%0d saturations, %0d mismatches (%0d torn at a clear, %0d torn at a release, %0d others near a core reset, %0d away from a core reset; ",
             saturations, mismatches, class_mismatches[AT_CLEAR], class_mismatches[AT_RELEASE], class_mismatches[NEAR],
             class_mismatches[AWAY],
             "%0d never held, %0d not the stopped count), %0d freezes, %0d count errors%s",
             never_held, unsettled, freezes, count_mismatches, shortfall);
    for (int kind = 0; kind < 4; kind++) begin
      $display("underrun crossing lag: %s: longest %0d ps of %0d ps allowed (%0d ps by design), %0d mismatches",
               WINDOW_NAME[kind], worst_lag[kind], LAG, DESIGN_LAG, window_mismatches[kind]);
    end
    if (mismatches == 0 && freezes == 0 && count_mismatches == 0 && covered) begin
      $display("UNDERRUN CROSSING PASS%s", stress_note);
    end else if (mismatches != 0 || freezes != 0 || count_mismatches != 0) begin
      $display("UNDERRUN CROSSING FAIL%s: %0d mismatches, %0d freezes, %0d count errors", stress_note, mismatches, freezes,
               count_mismatches);
    end else begin
      $display("UNDERRUN CROSSING FAIL%s: too few cases", stress_note);
    end
    $finish;
  end

endmodule
