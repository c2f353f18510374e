module reset_sync_tb;

  // times are whole picoseconds, because the simulator rounds a computed delay to the time unit
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint PERIOD = 10000;
  localparam longint FIRST_EDGE = 5000;
  localparam longint NEAR = 20;
  localparam longint CLOSE = 100;

  logic clk;
  logic reset_n;
  logic reset;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (reset)
  );

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint edge_phase(input longint time_ps);
    return ((time_ps - FIRST_EDGE) % PERIOD + PERIOD) % PERIOD;
  endfunction

  // checker state
  bit     armed;
  int     edges;
  longint edge_ps;
  longint fall_ps;
  int     mismatches;
  int     pulses;
  int     releases;
  int     expected_releases;
  int     sampled;
  int     short_pulses;
  int     window_pulses;
  int     repeat_pulses;
  int     rises_after_edge;
  int     rises_before_edge;

  task automatic mismatch(input string message);
    mismatches++;
    if (mismatches <= 10) $display("reset sync mismatch: %0d ps, pulse %0d: %s", now_ps(), pulses, message);
  endtask

  // rising clk edges counted while reset_n is high
  always @(posedge clk) begin
    edge_ps = now_ps();
    if (reset_n) edges++;
    #(NEAR / 2);
    if (armed) begin
      sampled++;
      if (reset_n && edges == 2) expected_releases++;
      if (!reset_n && reset !== 1'b1) begin
        mismatch($sformatf("reset %b at a clk edge while reset_n is low", reset));
      end else if (reset_n && reset !== (edges < 2)) begin
        mismatch($sformatf("reset %b at clk edge %0d after reset_n rose", reset, edges));
      end
    end
  end

  always @(negedge reset_n) begin
    if (armed && edges < 2) window_pulses++;
    if (expected_releases > 0) repeat_pulses++;
    armed = 1'b1;
    pulses++;
    edges = 0;
    fall_ps = now_ps();
    #(NEAR / 2);
    if (reset !== 1'b1) mismatch("reset low 10 ps after reset_n fell");
  end

  always @(posedge reset_n) begin
    if (armed) begin
      if (now_ps() - fall_ps < PERIOD) short_pulses++;
      if (edge_phase(now_ps()) <= CLOSE) rises_after_edge++;
      if (edge_phase(now_ps()) >= PERIOD - CLOSE) rises_before_edge++;
    end
  end

  always @(posedge reset) begin
    if (armed && (reset_n !== 1'b0 || now_ps() != fall_ps)) begin
      mismatch($sformatf("reset rose, reset_n fell at %0d ps", fall_ps));
    end
  end

  always @(negedge reset) begin
    if (armed) begin
      releases++;
      if (reset_n !== 1'b1 || edges != 2 || now_ps() != edge_ps) begin
        mismatch($sformatf("reset fell at clk edge %0d after reset_n rose, reset_n %b, last edge at %0d ps", edges, reset_n, edge_ps));
      end
    end
  end

  // stimulus
  task automatic wait_until(input longint time_ps);
    #(time_ps - now_ps());
  endtask

  task automatic fall_after_edge(input longint offset);
    @(posedge clk);
    wait_until(now_ps() + offset);
    reset_n = 1'b0;
  endtask

  task automatic rise_after_edges(input int count, input longint offset);
    repeat (count) @(posedge clk);
    wait_until(now_ps() + offset);
    reset_n = 1'b1;
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  // moves a time out of the race window of a clk edge
  function automatic longint clear_of_edge(input longint time_ps);
    longint phase;
    phase = edge_phase(time_ps);
    if (phase < NEAR) return time_ps + NEAR;
    if (phase > PERIOD - NEAR) return time_ps + 2 * NEAR;
    return time_ps;
  endfunction

  initial begin
    longint fall_at;
    longint rise_at;
    longint last_edge;
    int     random_pulses;
    bit     covered;
    string  shortfall;

    if (!$value$plusargs("pulses=%d", random_pulses)) random_pulses = 400;
    reset_n = 1'b1;

    // first assertion before any clk edge
    #2000;
    reset_n = 1'b0;
    rise_after_edges(3, 3000);
    settle();

    // second and third assertions, reset_n rising just after and just before an edge
    fall_after_edge(2000);
    rise_after_edges(5, NEAR);
    settle();
    fall_after_edge(7000);
    rise_after_edges(2, PERIOD - NEAR);
    settle();

    // pulses shorter than a clk period
    fall_after_edge(1000);
    rise_after_edges(0, 4000);
    settle();
    fall_after_edge(8000);
    rise_after_edges(0, 4000);
    settle();
    fall_after_edge(PERIOD - 500);
    rise_after_edges(0, 500 - NEAR);
    settle();
    fall_after_edge(PERIOD - 1000);
    rise_after_edges(0, 1000 + NEAR);
    settle();

    // assertion between the two release edges, and right after a release
    fall_after_edge(3000);
    rise_after_edges(2, 4000);
    fall_after_edge(3000);
    rise_after_edges(1, 6000);
    repeat (2) @(posedge clk);
    wait_until(now_ps() + 1000);
    reset_n = 1'b0;
    rise_after_edges(1, NEAR);
    settle();

    // random widths, gaps and phases
    for (int pulse = 0; pulse < random_pulses; pulse++) begin
      if ($urandom_range(3) == 0) begin
        fall_at = now_ps() + $urandom_range(2 * PERIOD, 300);
      end else begin
        fall_at = now_ps() + $urandom_range(6 * PERIOD, 300);
      end
      fall_at = clear_of_edge(fall_at);

      if ($urandom_range(2) == 0) begin
        rise_at = fall_at + $urandom_range(PERIOD - 1, 300);
      end else begin
        rise_at = fall_at + $urandom_range(6 * PERIOD, 300);
      end
      last_edge = rise_at - edge_phase(rise_at);
      case ($urandom_range(3))
        0: rise_at = last_edge + NEAR;
        1: rise_at = last_edge + PERIOD - NEAR;
        default: ;
      endcase
      if (rise_at <= fall_at) rise_at += PERIOD;
      rise_at = clear_of_edge(rise_at);

      wait_until(fall_at);
      reset_n = 1'b0;
      wait_until(rise_at);
      reset_n = 1'b1;
    end
    settle();

    covered = pulses == random_pulses + 10 && releases >= pulses / 2 && short_pulses >= 4 && window_pulses >= 2 &&
              repeat_pulses >= 2 && rises_after_edge >= 3 && rises_before_edge >= 2;
    shortfall = covered ? "" : ", too few cases";
    $display("reset sync test: %0d pulses (%0d shorter than a clk period, %0d while reset was still high, ",
             pulses, short_pulses, window_pulses,
             "%0d after a release), %0d rising within %0d ps after a clk edge and %0d within %0d ps before, ",
             repeat_pulses, rises_after_edge, CLOSE, rises_before_edge, CLOSE,
             "%0d releases of %0d expected, %0d edges sampled, %0d mismatches%s",
             releases, expected_releases, sampled, mismatches, shortfall);
    if (mismatches == 0 && releases == expected_releases && covered) begin
      $display("RESET SYNC PASS");
    end else if (mismatches != 0 || releases != expected_releases) begin
      $display("RESET SYNC FAIL: %0d mismatches, %0d releases of %0d expected", mismatches, releases, expected_releases);
    end else begin
      $display("RESET SYNC FAIL: too few cases");
    end
    $finish;
  end

endmodule
