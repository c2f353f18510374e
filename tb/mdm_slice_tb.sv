module mdm_slice_tb;
  import mdm_model_pkg::*;

  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 presetn = 1'b0;
  logic [16*MAX_LANES-1:0] rx_data = '0;
  logic                 rx_valid = 1'b0;
  logic                 rx_frame = 1'b0;
  logic [8*MAX_LANES-1:0] tx_data;
  logic                 tx_valid;
  logic [255:0]         llr_data;
  logic                 llr_valid;
  logic                 llr_start;
  logic [63:0]          enc_data = '0;
  logic                 enc_valid = 1'b0;
  logic                 enc_ready;
  logic [11:0]          paddr = '0;
  logic                 psel = 1'b0;
  logic                 penable = 1'b0;
  logic                 pwrite = 1'b0;
  logic [31:0]          pwdata = '0;
  logic [31:0]          prdata;
  logic                 pready;
  logic                 pslverr;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;

  mdm_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_frame  (rx_frame),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_start (llr_start),
    .enc_data  (enc_data),
    .enc_valid (enc_valid),
    .enc_ready (enc_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The nets are wide enough for the largest lane count. A narrower design leaves the upper
  // tx_data bits undriven, and a transmitted level is never zero, so the first step tells the count.
  int lanes = MAX_LANES;
  bit probing = 1'b0;

  string test_name = "workload";
  real period_ns = 0.943;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  bit trace = 1'b0;

  // error report

  // a broken design stops the run early, which keeps failing runs short
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    real half_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk = ~clk;
    end
  end

  // pclk runs with an offset so that its edges wander against clk
  initial begin
    #(3.3);
    forever begin
      #(5.0);
      pclk = ~pclk;
    end
  end

  // reset bookkeeping
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int apb_reset_edges = 0;
  int apb_release_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges <= apb_reset_edges + 1;
      apb_release_edges <= 0;
    end else begin
      apb_reset_edges <= 0;
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  // configuration copies as software and the core see them
  settings_t staged = '0;
  settings_t applied = '0;
  settings_t shadow = '0;

  rx_model rx = new(MAX_LANES);
  tx_source tx_bits = new();
  tx_state tx_candidates[$];

  // receive driver controls
  bit rx_run = 1'b0;
  int idle_one_in = 0;
  bit idle_after_residue = 1'b0;
  bit marker_request = 1'b0;
  int markers_blocked = 0;
  int marker_gap_min = 0;
  int marker_gap_max = 0;
  int marker_gap = 0;
  int beats_since_marker = 0;
  int release_markers = 0;
  int stop_mode = 0;
  int stop_group = 0;
  bit stop_partial = 1'b0;
  int stop_min_fill = 0;
  int stop_closes = 0;
  bit last_left_residue = 1'b0;
  longint beats_sent = 0;
  bit busy_markers = 1'b0;
  int markers_ignored = 0;

  localparam int STOP_NONE = 0;
  localparam int STOP_OPEN_WORD = 1;
  localparam int STOP_AFTER_CLOSE = 2;

  // encoder driver controls
  bit enc_run = 1'b0;
  int enc_stall_one_in = 0;

  // transmit checks
  bit tx_off_check = 1'b1;
  bit count_underruns = 1'b0;
  bit tx_started = 1'b0;
  longint underrun_cycles = 0;
  longint underrun_slack = 0;
  bit underrun_window = 1'b0;
  longint tx_steps = 0;
  bit fork_open = 1'b0;
  bit [255:0] fork_pattern = '0;

  // receive checks
  int drain_index = 0;
  longint llr_beats = 0;
  int drains_seen = 0;

  // stimulus helpers

  function automatic bit [16*MAX_LANES-1:0] random_samples();
    bit [16*MAX_LANES-1:0] data;
    for (int i = 0; i < 2 * MAX_LANES; i++) begin
      int pick;
      pick = $urandom_range(15);
      case (pick)
        0: data[8*i +: 8] = 8'h80;
        1: data[8*i +: 8] = 8'h7f;
        2: data[8*i +: 8] = 8'h00;
        3: data[8*i +: 8] = 8'hff;
        default: data[8*i +: 8] = 8'($urandom);
      endcase
    end
    return data;
  endfunction

  function automatic bit [255:0] random_pattern();
    bit [255:0] pattern;
    for (int i = 0; i < 8; i++) pattern[32*i +: 32] = $urandom;
    return pattern;
  endfunction

  // beat i of a period turns its first (i mod (lanes+1)) lanes to 64QAM
  function automatic bit [255:0] counting_pattern();
    bit [255:0] pattern;
    int steps;
    pattern = '0;
    steps = (SLOTS + lanes / 2 - 1) / (lanes / 2);
    for (int i = 0; i < steps; i++) begin
      int first_slot;
      first_slot = i * (lanes / 2);
      for (int lane = 0; lane < i % (lanes + 1); lane++) begin
        pattern[2 * ((first_slot + lane / 2) % SLOTS) + lane % 2] = 1'b1;
      end
    end
    return pattern;
  endfunction

  function automatic settings_t random_settings(bit rx_on, bit tx_on);
    settings_t next;
    next.rx_enable = rx_on;
    next.tx_enable = tx_on;
    next.w16 = 8'($urandom_range(6, 90));
    next.w64 = 8'($urandom_range(6, 90));
    next.pattern = random_pattern();
    return next;
  endfunction

  function automatic bit [31:0] random_word();
    return $urandom;
  endfunction

  // receive driver

  function automatic void drive_receive();
    bit send;
    bit frame;
    bit [16*MAX_LANES-1:0] data;
    data = random_samples();
    send = rx_run;
    if (send && idle_one_in > 0 && $urandom_range(idle_one_in - 1) == 0) send = 1'b0;
    if (send && idle_after_residue && last_left_residue && $urandom_range(2) == 0) send = 1'b0;
    if (send) begin
      bit ignored;
      frame = 1'b0;
      ignored = 1'b0;

      // The fill half drains until the first of the two queued drains has left. Markers before
      // that must be ignored, markers near its end are not sent, later ones align.
      if (busy_markers && beats_since_marker >= 6) begin
        if (rx.expected.size() > HALF_BEATS + 8) begin
          frame = 1'b1;
          ignored = 1'b1;
          markers_ignored++;
        end else if (rx.expected.size() < HALF_BEATS - 8 && rx.enabled) begin
          frame = 1'b1;
        end
      end else if (release_markers > 0) begin
        frame = 1'b1;
        release_markers--;
      end else if (markers_blocked == 0) begin
        if (marker_request) begin
          frame = 1'b1;
          marker_request = 1'b0;
        end else if (marker_gap > 0 && beats_since_marker >= marker_gap) begin
          frame = 1'b1;
        end
      end
      if (frame) begin
        beats_since_marker = 1;
        marker_gap = (marker_gap_max > 0) ? $urandom_range(marker_gap_max, marker_gap_min) : 0;
      end else begin
        beats_since_marker++;
      end
      rx_valid = 1'b1;
      rx_frame = frame;
      rx_data = data;
      void'(rx.beat(data, frame && !ignored, shadow));
      beats_sent++;
      last_left_residue = (rx.fill % 16) != 0;
      case (stop_mode)
        STOP_OPEN_WORD: begin
          if (rx.aligned && rx.fill >= stop_min_fill && (rx.open_words() - 1) % 4 == stop_group
              && ((rx.fill % 16) != 0) == stop_partial) begin
            rx_run = 1'b0;
            stop_mode = STOP_NONE;
          end
        end
        STOP_AFTER_CLOSE: begin
          if (rx.closes > stop_closes && rx.fill > 0) begin
            rx_run = 1'b0;
            stop_mode = STOP_NONE;
          end
        end
        default: ;
      endcase
    end else begin
      rx_valid = 1'b0;
      rx_frame = 1'($urandom);
      rx_data = data;
    end
  endfunction

  // encoder driver, a beat is taken at the next rising edge when enc_ready is already high

  function automatic void drive_encoder();
    bit offer;
    offer = enc_run;
    if (offer && enc_stall_one_in > 0 && $urandom_range(enc_stall_one_in - 1) == 0) offer = 1'b0;
    enc_valid = offer;
    enc_data = {random_word(), random_word()};
    if (rst_n && enc_valid && enc_ready) tx_bits.beats.push_back(enc_data);
  endfunction

  // output checks, sampled in the middle of the cycle

  function automatic void check_llr();
    if (llr_valid) begin
      if (rx.expected.size() == 0) begin
        fail($sformatf("LLR beat %0d of a drain with none expected (llr_start %0d, data %h)", drain_index, llr_start, llr_data));
      end else begin
        bit [255:0] expected;
        bit start;
        int words;
        expected = rx.expected.pop_front();
        start = rx.expected_start.pop_front();
        words = rx.expected_words.pop_front();
        if (llr_start !== start) begin
          fail($sformatf("drain %0d beat %0d (FEC word %0d, beat %0d): llr_start %0d, expected %0d",
                         drains_seen, drain_index, drain_index / 32, drain_index % 32, llr_start, start));
        end
        if (llr_data !== expected) begin
          for (int j = 0; j < 4; j++) begin
            if (llr_data[64*j +: 64] !== expected[64*j +: 64]) begin
              int chunk;
              chunk = 8 * (drain_index % 32) + drain_index / 32;
              fail($sformatf("drain %0d FEC word %0d beat %0d slot %0d (half word %0d, closing count %0d): LLRs %h, expected %h",
                             drains_seen, drain_index / 32, drain_index % 32, j, 4 * chunk + j, words,
                             llr_data[64*j +: 64], expected[64*j +: 64]));
            end
          end
        end
      end
      llr_beats++;
      drain_index = (drain_index + 1) % HALF_BEATS;
      if (drain_index == 0) drains_seen++;
    end else begin
      if (llr_data != '0) fail($sformatf("llr_data %h while llr_valid is low", llr_data));
      if (llr_start) fail("llr_start while llr_valid is low");
      if (drain_index != 0) begin
        fail($sformatf("drain %0d stopped after %0d beats", drains_seen, drain_index));
        drain_index = 0;
      end
    end
  endfunction

  // names the copy of the pattern that would give the step seen
  function automatic string tx_explain(longint position, int slot, bit [8*MAX_LANES-1:0] seen);
    string names[3];
    bit [255:0] patterns[3];
    names = '{"staged", "applied", "shadow"};
    patterns = '{staged.pattern, applied.pattern, shadow.pattern};
    for (int i = 0; i < 3; i++) begin
      tx_state probe;
      probe = new();
      probe.position = position;
      probe.slot = slot;
      probe.pattern = patterns[i];
      if (position + probe.step_bits(lanes) <= tx_bits.available() && probe.step(lanes, tx_bits) == seen) begin
        return $sformatf(" (matches the %s pattern)", names[i]);
      end
    end
    return "";
  endfunction

  function automatic void check_tx();
    if (tx_valid) begin
      tx_state trials[$];
      tx_state matched[$];
      bit [8*MAX_LANES-1:0] seen;
      bit [8*MAX_LANES-1:0] first_expected;
      bit short;
      longint first_position;
      seen = tx_data;
      if (tx_off_check) fail("tx_valid while transmit is disabled");
      if (tx_candidates.size() == 0) begin
        tx_state fresh;
        fresh = new();
        fresh.pattern = shadow.pattern;
        tx_candidates.push_back(fresh);
      end
      foreach (tx_candidates[i]) begin
        tx_state state;
        state = tx_candidates[i];
        if (state.adopts(lanes)) begin
          if (fork_open && !state.took_new) begin
            tx_state other;
            other = state.copy();
            other.pattern = fork_pattern;
            other.took_new = 1'b1;
            trials.push_back(state);
            trials.push_back(other);
          end else begin
            state.pattern = fork_open ? fork_pattern : shadow.pattern;
            trials.push_back(state);
          end
        end else begin
          trials.push_back(state);
        end
      end
      short = 1'b0;
      first_position = trials[0].position;
      first_expected = '0;
      foreach (trials[i]) begin
        bit [8*MAX_LANES-1:0] expected;
        if (trials[i].position + trials[i].step_bits(lanes) > tx_bits.available()) begin
          if (i == 0) short = 1'b1;
          continue;
        end
        expected = trials[i].step(lanes, tx_bits);
        if (i == 0) first_expected = expected;
        if (expected == seen) begin
          bit duplicate;
          duplicate = 1'b0;
          foreach (matched[m]) begin
            if (matched[m].pattern == trials[i].pattern && matched[m].position == trials[i].position) duplicate = 1'b1;
          end
          if (!duplicate) matched.push_back(trials[i]);
        end
      end
      if (matched.size() == 0) begin
        if (short) begin
          fail($sformatf("TX step %0d uses bits %0d.. of a half that is not yet full (%0d encoder beats taken)",
                         tx_steps, trials[0].position, tx_bits.beats.size()));
        end else begin
          fail($sformatf("TX step %0d at bit %0d, slot %0d: tx_data %h, expected %h%s", tx_steps, first_position,
                         (trials[0].slot + SLOTS - lanes / 2) % SLOTS, seen, first_expected,
                         tx_explain(first_position, (trials[0].slot + SLOTS - lanes / 2) % SLOTS, seen)));
        end
        tx_candidates.delete();
        foreach (trials[i]) if (trials[i].position <= tx_bits.available()) tx_candidates.push_back(trials[i]);
      end else begin
        tx_candidates = matched;
      end
      tx_started = 1'b1;
      tx_steps++;
    end else begin
      if (tx_data != '0) fail($sformatf("tx_data %h while tx_valid is low", tx_data));
      if (tx_started && count_underruns) underrun_cycles++;
      else if (tx_started && underrun_window) underrun_slack++;
    end
  endfunction

  // outputs launched at the rising edge are judged at the falling edge, then the inputs move
  always @(negedge clk) begin
    if (checking) begin
      if (core_reset_edges >= 1) begin
        if (llr_valid) fail("llr_valid during rst_n");
        if (llr_start) fail("llr_start during rst_n");
        if (tx_valid) fail("tx_valid during rst_n");
        if (enc_ready) fail("enc_ready during rst_n");
      end
      if (rst_n && core_release_edges <= 3 && enc_ready) fail("enc_ready in the first cycles after rst_n");
      if (tx_off_check && enc_ready) fail("enc_ready while transmit is disabled");
      check_llr();
      if (!probing) check_tx();
    end
    if (!rst_n) begin
      rx.reset();
      tx_bits.clear();
      tx_candidates.delete();
      tx_started = 1'b0;
      underrun_cycles = 0;
      underrun_slack = 0;
      drain_index = 0;
    end
    drive_receive();
    drive_encoder();
  end

  // APB checks

  always @(negedge pclk) begin
    #(2.0);
    if (checking) begin
      if (apb_reset_edges >= 1 || (presetn && apb_release_edges < 2)) begin
        if (pready) fail("pready while the APB domain is in reset");
      end
      if (!(psel && penable && !pwrite) && prdata != '0) fail($sformatf("prdata %h outside a read access", prdata));
    end
  end

  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random_word();
    @(negedge pclk);
    penable = 1'b1;
    #(2.0);
    waits = 0;
    while (!pready && waits < 16) begin
      waits++;
      @(negedge pclk);
      #(2.0);
    end
    if (waits > 0) fail($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", address, waits));
    read_data = prdata;
    error = pslverr;
    if (trace) $display("cycle %0d: APB %s %h data %h pslverr %0d", cycle, write ? "write" : "read", address, write ? data : prdata, pslverr);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = random_word();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== expect_error) fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== expect_error) fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // an access during the APB reset must not complete
  task automatic apb_blocked_access(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    repeat (3) begin
      #(2.0);
      if (pready) fail("an access completed during the APB reset");
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // configuration

  task automatic write_staged(settings_t next, bit all = 1'b0);
    if (all || next.rx_enable != staged.rx_enable || next.tx_enable != staged.tx_enable) begin
      apb_write(ADDRESS_CONTROL, {30'd0, next.tx_enable, next.rx_enable});
    end
    if (all || next.w16 != staged.w16 || next.w64 != staged.w64) begin
      apb_write(ADDRESS_WEIGHTS, {16'd0, next.w64, next.w16});
    end
    for (int n = 0; n < 8; n++) begin
      if (all || next.pattern[32*n +: 32] != staged.pattern[32*n +: 32]) begin
        apb_write(ADDRESS_PATTERN + 12'(4 * n), next.pattern[32*n +: 32]);
      end
    end
    staged = next;
  endtask

  task automatic wait_apply_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_APPLY, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) fail("apply still pending after 200 polls");
    if (data[31:1] != '0) fail($sformatf("APPLY reads %h", data));
  endtask

  task automatic wait_configured();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    if (!data[1]) fail("core not configured after 200 polls");
  endtask

  // the core takes what was applied, after the handshake has ended
  task automatic commit_shadow(settings_t previous, settings_t next);
    shadow = next;
    fork_open = 1'b0;
    underrun_window = 1'b0;
    foreach (tx_candidates[i]) tx_candidates[i].took_new = 1'b0;
    if (previous.tx_enable && !next.tx_enable) begin
      tx_candidates.delete();
      tx_bits.clear();
      tx_started = 1'b0;
      tx_off_check = 1'b1;
    end
    if (!previous.tx_enable && next.tx_enable) begin
      tx_candidates.delete();
      tx_started = 1'b0;
      tx_off_check = 1'b0;
      count_underruns = 1'b1;
    end
    if (!previous.rx_enable && next.rx_enable) rx.enable_receive();
  endtask

  task automatic apply_staged();
    settings_t previous;
    settings_t next;
    bit resume;
    previous = shadow;
    next = staged;
    markers_blocked++;
    resume = 1'b0;
    if (previous.rx_enable && !next.rx_enable) begin
      resume = rx_run;
      rx_run = 1'b0;
      @(posedge clk);
      rx.disable_receive();
    end
    if (previous.tx_enable && next.tx_enable && previous.pattern != next.pattern) begin
      fork_open = 1'b1;
      fork_pattern = next.pattern;
    end
    // underruns until the disable loads are counted, and the load time is not known here
    if (previous.tx_enable && !next.tx_enable) begin
      count_underruns = 1'b0;
      underrun_window = 1'b1;
    end
    if (next.tx_enable) tx_off_check = 1'b0;
    apb_write(ADDRESS_APPLY, 32'd1);
    applied = next;
    wait_apply_done();
    commit_shadow(previous, next);
    if (resume) rx_run = 1'b1;
    markers_blocked--;
  endtask

  task automatic apply_settings(settings_t next);
    write_staged(next);
    apply_staged();
  endtask

  // traffic control

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit = 4000);
    int waited;
    waited = 0;
    while ((rx.expected.size() != 0 || drain_index != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rx.expected.size() != 0) begin
      fail($sformatf("%0d LLR beats still expected after %0d cycles", rx.expected.size(), limit));
      rx.expected.delete();
      rx.expected_start.delete();
      rx.expected_words.delete();
    end
  endtask

  task automatic align();
    int waited;
    wait_drained();
    run_cycles(4);
    marker_request = 1'b1;
    waited = 0;
    while (!rx.aligned && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!rx.aligned) fail("no marker was sent for alignment");
  endtask

  // the marker is the first beat after a quiet gap
  task automatic align_after_idle(int gap);
    wait_drained();
    rx_run = 1'b0;
    run_cycles(gap);
    marker_request = 1'b1;
    rx_run = 1'b1;
    while (!rx.aligned) @(posedge clk);
  endtask

  task automatic wait_rx_stopped(int limit = 20000);
    int waited;
    waited = 0;
    while (rx_run && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rx_run) fail("receive stop condition not reached");
    run_cycles(2);
  endtask

  // resets move away from both clock edges
  task automatic assert_core_reset();
    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(0.1);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    #(0.2);
    presetn = 1'b0;
  endtask

  // returns in the first pclk cycle after the domain leaves reset
  task automatic release_apb_reset();
    @(negedge pclk);
    #(0.2);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic find_lanes();
    int waited;
    probing = 1'b1;
    tx_off_check = 1'b0;
    apb_write(ADDRESS_CONTROL, 32'd2);
    apb_write(ADDRESS_APPLY, 32'd1);
    wait_apply_done();
    enc_run = 1'b1;
    waited = 0;
    while (tx_valid !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    lanes = 0;
    while (lanes < MAX_LANES && tx_data[8*lanes +: 4] != 4'd0) lanes++;
    if (lanes < 6 || lanes % 2 != 0 || tx_data >> (8 * lanes) != '0) begin
      fail($sformatf("lane count not found: tx_valid %0d tx_data %h", tx_valid, tx_data));
      lanes = 8;
    end
    apb_write(ADDRESS_CONTROL, 32'd0);
    apb_write(ADDRESS_APPLY, 32'd1);
    wait_apply_done();
    enc_run = 1'b0;
    run_cycles(4);
    tx_bits.clear();
    tx_candidates.delete();
    tx_started = 1'b0;
    tx_off_check = 1'b1;
    rx = new(lanes);
    probing = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    release_apb_reset();
    release_core_reset();
    repeat (3) @(posedge pclk);
    wait_configured();
    find_lanes();
  endtask

  task automatic check_status(bit configured, bit aligned, bit running);
    logic [31:0] data;
    repeat (4) @(posedge pclk);
    apb_read(ADDRESS_STATUS, data);
    if (data[3:1] !== {running, aligned, configured} || data[31:4] != '0) begin
      fail($sformatf("STATUS reads %h, expected running %0d aligned %0d configured %0d", data, running, aligned, configured));
    end
  endtask

  task automatic check_underruns();
    logic [31:0] data;
    repeat (5) @(posedge pclk);
    apb_read(ADDRESS_UNDERRUNS, data);
    if (data < 32'(underrun_cycles > 65535 ? 65535 : underrun_cycles)
        || data > 32'(underrun_cycles + underrun_slack > 65535 ? 65535 : underrun_cycles + underrun_slack)) begin
      fail($sformatf("UNDERRUNS reads %0d, tx_valid was low in %0d cycles after the first step (and %0d around a disable)",
                     data, underrun_cycles, underrun_slack));
    end
  endtask

  // runs

  task automatic run_workload();
    settings_t setup;
    longint beats_at;
    longint steps_at;
    longint cycle_at;
    longint window;
    realtime from_ns;
    setup = random_settings(1'b1, 1'b1);
    setup.w16 = 8'd24;
    setup.w64 = 8'd40;
    apply_settings(setup);
    enc_run = 1'b1;
    rx_run = 1'b1;
    align();
    marker_gap_min = 150;
    marker_gap_max = 400;
    run_cycles(600);
    beats_at = rx.accepted;
    steps_at = tx_steps;
    cycle_at = cycle;
    from_ns = $realtime;
    run_cycles(2400);
    window = cycle - cycle_at;
    $display("FIGURE steady_from_ns %0.1f", from_ns);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    $display("FIGURE rx_symbols_per_cycle %0.3f", real'((rx.accepted - beats_at) * lanes) / real'(window));
    $display("FIGURE tx_symbols_per_cycle %0.3f", real'((tx_steps - steps_at) * lanes) / real'(window));
    $display("FIGURE lanes %0d", lanes);
    if (underrun_cycles != 0) fail($sformatf("tx_valid low in %0d cycles with the encoder always valid", underrun_cycles));
    check_status(1'b1, 1'b1, 1'b1);
    check_underruns();
    rx_run = 1'b0;
    wait_drained();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unlisted[$];
    settings_t setup;
    apb_expect(ADDRESS_CONTROL, 32'd0);
    apb_expect(ADDRESS_WEIGHTS, 32'd0);
    apb_expect(ADDRESS_APPLY, 32'd0);
    apb_expect(ADDRESS_UNDERRUNS, 32'd0);
    for (int n = 0; n < 8; n++) apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'd0);
    check_status(1'b1, 1'b0, 1'b0);

    // widths and unused bits
    apb_write(ADDRESS_CONTROL, 32'hffff_ffff);
    apb_expect(ADDRESS_CONTROL, 32'h0000_0003);
    apb_write(ADDRESS_CONTROL, 32'hffff_fffe);
    apb_expect(ADDRESS_CONTROL, 32'h0000_0002);
    apb_write(ADDRESS_CONTROL, 32'h0000_0001);
    apb_expect(ADDRESS_CONTROL, 32'h0000_0001);
    apb_write(ADDRESS_CONTROL, 32'h0000_0000);
    apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
    apb_write(ADDRESS_WEIGHTS, 32'hffff_ffff);
    apb_expect(ADDRESS_WEIGHTS, 32'h0000_ffff);
    apb_write(ADDRESS_WEIGHTS, 32'h5a5a_a55a);
    apb_expect(ADDRESS_WEIGHTS, 32'h0000_a55a);
    for (int n = 0; n < 8; n++) begin
      apb_write(ADDRESS_PATTERN + 12'(4 * n), 32'hffff_ffff);
      apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'hffff_ffff);
      apb_write(ADDRESS_PATTERN + 12'(4 * n), 32'(n) * 32'h1111_1111 ^ 32'h8000_0001);
    end
    for (int n = 0; n < 8; n++) apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'(n) * 32'h1111_1111 ^ 32'h8000_0001);

    // the low address bits are ignored
    apb_write(12'h005, 32'h0000_1234);
    apb_expect(12'h007, 32'h0000_1234);
    apb_expect(ADDRESS_WEIGHTS, 32'h0000_1234);
    apb_write(12'h022, 32'hcafe_f00d);
    apb_expect(ADDRESS_PATTERN, 32'hcafe_f00d);

    // offsets that are not listed
    unlisted = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc, 12'h03d + 12'h004};
    repeat (6) begin
      logic [11:0] address;
      address = 12'($urandom_range(12'h044, 12'hfff));
      unlisted.push_back(address);
    end
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1'b1);
      if (data != '0) fail($sformatf("read of unlisted %h gives %h", unlisted[i], data));
      apb_write(unlisted[i], 32'hffff_ffff, 1'b1);
    end

    // read-only registers
    apb_write(ADDRESS_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(ADDRESS_UNDERRUNS, 32'hffff_ffff, 1'b1);
    apb_expect(ADDRESS_UNDERRUNS, 32'd0);
    check_status(1'b1, 1'b0, 1'b0);

    // nothing above changed a register
    apb_expect(ADDRESS_CONTROL, 32'h0000_0000);
    apb_expect(ADDRESS_WEIGHTS, 32'h0000_1234);
    apb_expect(ADDRESS_PATTERN, 32'hcafe_f00d);
    for (int n = 1; n < 8; n++) apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'(n) * 32'h1111_1111 ^ 32'h8000_0001);

    // apply register
    apb_write(ADDRESS_APPLY, 32'hffff_fffe);
    apb_expect(ADDRESS_APPLY, 32'd0);
    apb_expect(ADDRESS_STATUS, 32'd2, 32'h0000_0001);
    // only the access right after an apply is sure to find it pending
    apb_write(ADDRESS_APPLY, 32'd1);
    apb_expect(ADDRESS_APPLY, 32'd1);
    wait_apply_done();
    apb_write(ADDRESS_APPLY, 32'd1);
    apb_expect(ADDRESS_STATUS, 32'd1, 32'h0000_0001);
    wait_apply_done();
    apb_write(ADDRESS_APPLY, 32'd1);
    apb_write(ADDRESS_APPLY, 32'd1, 1'b1);
    wait_apply_done();
    apb_write(ADDRESS_APPLY, 32'd0);
    apb_expect(ADDRESS_STATUS, 32'd0, 32'h0000_0001);
    staged.rx_enable = 1'b0;
    staged.tx_enable = 1'b0;
    staged.w16 = 8'h34;
    staged.w64 = 8'h12;
    staged.pattern[31:0] = 32'hcafe_f00d;
    for (int n = 1; n < 8; n++) staged.pattern[32*n +: 32] = 32'(n) * 32'h1111_1111 ^ 32'h8000_0001;
    applied = staged;
    shadow = staged;

    // the applied values reach the receive path
    setup = staged;
    setup.rx_enable = 1'b1;
    apply_settings(setup);
    rx_run = 1'b1;
    idle_one_in = 8;
    align();
    run_cycles(600);
    check_status(1'b1, 1'b1, 1'b0);
    rx_run = 1'b0;
    run_cycles(20);
    setup.rx_enable = 1'b0;
    apply_settings(setup);
    wait_drained();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  task automatic run_residue();
    settings_t setup;
    setup = random_settings(1'b1, 1'b0);
    setup.pattern = counting_pattern();
    apply_settings(setup);
    idle_one_in = 24;
    idle_after_residue = 1'b1;
    align_after_idle(30);
    run_cycles(1800);

    // markers shift the beats against the pattern
    marker_gap_min = 3;
    marker_gap_max = 70;
    run_cycles(1200);
    marker_gap_max = 0;
    setup.pattern = ~counting_pattern();
    setup.w16 = 8'($urandom_range(1, 255));
    setup.w64 = 8'($urandom_range(1, 255));
    apply_settings(setup);
    marker_request = 1'b1;
    run_cycles(1500);
    setup.pattern = '1;
    apply_settings(setup);
    marker_request = 1'b1;
    run_cycles(400);
    setup.pattern = '0;
    apply_settings(setup);
    marker_request = 1'b1;
    run_cycles(400);
    rx_run = 1'b0;
    run_cycles(20);
    setup.rx_enable = 1'b0;
    apply_settings(setup);
    wait_drained();
  endtask

  // frame length in beats that holds exactly one half, with the pattern re-armed at every marker
  function automatic int frame_beats(bit [255:0] pattern);
    int total;
    int beats;
    total = 0;
    beats = 0;
    while (total < HALF_LLRS) begin
      total += beat_count(lanes, pattern, (beats * (lanes / 2)) % SLOTS);
      beats++;
    end
    return (total == HALF_LLRS) ? beats : 0;
  endfunction

  task automatic run_frames();
    settings_t setup;
    int beats;
    setup = random_settings(1'b1, 1'b0);
    setup.pattern = '0;
    beats = frame_beats(setup.pattern);
    for (int k = 1; beats == 0 && k < 256; k++) begin
      setup.pattern = '0;
      for (int i = 0; i < k; i++) setup.pattern[i] = 1'b1;
      beats = frame_beats(setup.pattern);
    end
    if (beats == 0) fail("no pattern gives an aligned frame");
    apply_settings(setup);
    rx_run = 1'b1;
    align();

    // aligned frames, every marker on the first beat of a half
    marker_gap_min = beats;
    marker_gap_max = beats;
    marker_gap = beats;
    while (rx.closes < 4) @(posedge clk);
    if (rx.erasure_closes != 0) fail("model closed a half early");

    // markers at arbitrary positions
    marker_gap_max = 0;
    marker_gap = 0;
    setup.pattern = random_pattern();
    setup.pattern[7:0] = 8'hff;
    apply_settings(setup);
    marker_request = 1'b1;
    idle_one_in = 24;
    marker_gap_min = 1;
    marker_gap_max = 90;
    run_cycles(2500);
    setup.w16 = 8'($urandom_range(30, 120));
    setup.w64 = 8'($urandom_range(30, 120));
    apply_settings(setup);
    marker_gap_min = 20;
    marker_gap_max = 300;
    run_cycles(1500);
    marker_gap_max = 0;
    marker_gap = 0;
    rx_run = 1'b0;
    run_cycles(20);
    setup.rx_enable = 1'b0;
    apply_settings(setup);
    wait_drained();
    if (rx.erasure_closes > 1) fail($sformatf("%0d closes with erasures, expected only the final one", rx.erasure_closes));
  endtask

  task automatic receive_disable_enable(ref settings_t setup);
    setup.rx_enable = 1'b0;
    apply_settings(setup);
    wait_drained();
    check_status(1'b1, 1'b0, 1'b0);
    setup.rx_enable = 1'b1;
    apply_settings(setup);
  endtask

  task automatic run_close();
    settings_t setup;
    setup = random_settings(1'b1, 1'b0);
    apply_settings(setup);

    // close right after power-up, so the banks hold nothing written
    rx_run = 1'b1;
    align();
    stop_mode = STOP_OPEN_WORD;
    stop_group = 2;
    stop_partial = 1'b1;
    stop_min_fill = 1;
    wait_rx_stopped();
    receive_disable_enable(setup);

    // closes at each word group after a full fill
    for (int round = 0; round < 8; round++) begin
      idle_one_in = (round % 2) ? 24 : 0;
      if (round % 3 == 1) begin
        align_after_idle(1 + round);
      end else begin
        rx_run = 1'b1;
        align();
      end
      stop_mode = STOP_OPEN_WORD;
      stop_group = round % 4;
      stop_partial = (round != 5);
      stop_min_fill = (round < 4) ? HALF_LLRS / 2 + int'($urandom_range(4000)) : int'($urandom_range(HALF_LLRS - 2000));
      if (round == 2 || round == 6) begin
        stop_closes = rx.closes;
        stop_mode = STOP_AFTER_CLOSE;
      end
      wait_rx_stopped();
      receive_disable_enable(setup);
    end

    // Close while the other half is still draining, then enable at once with markers while the
    // fill half drains. The partial close between the passes swaps the halves for the second pass.
    for (int pass = 0; pass < 2; pass++) begin
      int ignored_before;
      rx_run = 1'b1;
      idle_one_in = 0;
      align();
      stop_closes = rx.closes;
      stop_mode = STOP_AFTER_CLOSE;
      wait_rx_stopped();
      setup.rx_enable = 1'b0;
      apply_settings(setup);
      if (rx.expected.size() <= HALF_BEATS) fail("the close did not overlap the previous drain");
      setup.rx_enable = 1'b1;
      write_staged(setup);
      ignored_before = markers_ignored;
      beats_since_marker = 0;
      busy_markers = 1'b1;
      rx_run = 1'b1;
      apply_staged();
      while (!rx.aligned && rx.expected.size() > 0) @(posedge clk);
      busy_markers = 1'b0;
      if (!rx.aligned) fail("no marker aligned after the drains");
      if (markers_ignored == ignored_before) fail("no marker fell in the drain of the fill half");
      run_cycles(300);
      rx_run = 1'b0;
      run_cycles(20);
      setup.rx_enable = 1'b0;
      apply_settings(setup);
      wait_drained();
      if (pass == 0) begin
        setup.rx_enable = 1'b1;
        apply_settings(setup);
      end
    end
  endtask

  task automatic run_apply();
    settings_t first;
    settings_t second;
    settings_t third;
    settings_t fourth;
    settings_t partial;
    logic [31:0] data;
    first = random_settings(1'b1, 1'b1);
    first.w16 = 8'd200;
    first.w64 = 8'd180;
    apply_settings(first);
    enc_run = 1'b1;
    rx_run = 1'b1;
    align();
    marker_gap_min = 40;
    marker_gap_max = 160;
    run_cycles(700);

    // new weights, the marker right after the load
    second = random_settings(1'b1, 1'b1);
    second.w16 = 8'd9;
    second.w64 = 8'd7;
    apply_settings(second);
    run_cycles(40);
    marker_request = 1'b1;
    run_cycles(700);

    // a second apply while one is pending is refused
    third = random_settings(1'b1, 1'b1);
    write_staged(third);
    markers_blocked++;
    fork_open = 1'b1;
    fork_pattern = third.pattern;
    apb_write(ADDRESS_APPLY, 32'd1);
    applied = third;
    apb_write(ADDRESS_APPLY, 32'd1, 1'b1);
    wait_apply_done();
    commit_shadow(second, third);
    markers_blocked--;
    marker_request = 1'b1;
    run_cycles(700);

    // a staged write while pending is taken, and the handshake carries the applied copy
    fourth = random_settings(1'b1, 1'b1);
    partial = fourth;
    partial.w16 = staged.w16;
    partial.w64 = staged.w64;
    write_staged(partial);
    markers_blocked++;
    fork_open = 1'b1;
    fork_pattern = partial.pattern;
    apb_write(ADDRESS_APPLY, 32'd1);
    applied = partial;
    apb_write(ADDRESS_WEIGHTS, {16'd0, fourth.w64, fourth.w16});
    staged = fourth;
    wait_apply_done();
    commit_shadow(third, partial);
    markers_blocked--;
    apb_expect(ADDRESS_WEIGHTS, {16'd0, fourth.w64, fourth.w16});
    marker_request = 1'b1;
    run_cycles(700);
    apply_staged();
    marker_request = 1'b1;
    run_cycles(700);

    // apply with bit 0 low changes nothing
    apb_write(ADDRESS_APPLY, 32'd0);
    apb_read(ADDRESS_APPLY, data);
    if (data[0]) fail("APPLY written with bit 0 low started an apply");
    run_cycles(400);
    rx_run = 1'b0;
    run_cycles(20);
    fourth.rx_enable = 1'b0;
    apply_settings(fourth);
    wait_drained();
  endtask

  task automatic run_transmit();
    settings_t setup;
    setup = random_settings(1'b0, 1'b1);
    apply_settings(setup);
    enc_run = 1'b1;
    run_cycles(1200);
    check_status(1'b1, 1'b0, 1'b1);

    // encoder pause, then a slow encoder
    enc_run = 1'b0;
    run_cycles(900);
    enc_run = 1'b1;
    run_cycles(400);
    if (underrun_cycles == 0) fail("the encoder pause caused no underrun");
    check_underruns();
    enc_stall_one_in = 2;
    run_cycles(1500);
    enc_stall_one_in = 0;
    run_cycles(900);
    check_underruns();

    // disable in traffic, pattern change and restart
    setup.tx_enable = 1'b0;
    apply_settings(setup);
    run_cycles(300);
    check_status(1'b1, 1'b0, 1'b0);
    setup.pattern = random_pattern();
    setup.tx_enable = 1'b1;
    apply_settings(setup);
    run_cycles(1000);
    check_underruns();

    // disable while the encoder is paused in the middle of a half
    enc_run = 1'b0;
    run_cycles(100);
    setup.tx_enable = 1'b0;
    apply_settings(setup);
    enc_run = 1'b1;
    run_cycles(200);
    setup.tx_enable = 1'b1;
    apply_settings(setup);
    enc_stall_one_in = 5;
    run_cycles(1200);
    enc_stall_one_in = 0;
    run_cycles(600);
    check_underruns();

    // a pattern applied after the enable and before the first step, which takes it
    enc_run = 1'b0;
    setup.tx_enable = 1'b0;
    apply_settings(setup);
    run_cycles(300);
    setup.tx_enable = 1'b1;
    apply_settings(setup);
    run_cycles(200);
    setup.pattern = random_pattern();
    apply_settings(setup);
    run_cycles(50);
    enc_run = 1'b1;
    run_cycles(1500);
    check_underruns();
  endtask

  task automatic run_core_reset();
    settings_t setup;
    settings_t other;
    setup = random_settings(1'b1, 1'b1);
    apply_settings(setup);
    enc_run = 1'b1;
    rx_run = 1'b1;
    idle_one_in = 24;
    align();
    marker_gap_min = 30;
    marker_gap_max = 200;
    run_cycles(900);

    // staged but not applied, written around an rst_n in traffic
    other = random_settings(1'b0, 1'b1);
    write_staged(other);
    assert_core_reset();
    markers_blocked++;
    write_staged(random_settings(1'b1, 1'b0));
    check_status(1'b0, 1'b0, 1'b0);
    release_core_reset();
    release_markers = 4;
    run_cycles(4);
    wait_configured();
    shadow = '0;
    commit_shadow('0, applied);
    markers_blocked--;
    align();
    run_cycles(1200);
    check_status(1'b1, 1'b1, 1'b1);
    check_underruns();

    // apply while rst_n is asserted
    other = random_settings(1'b1, 1'b1);
    write_staged(other);
    assert_core_reset();
    markers_blocked++;
    apb_write(ADDRESS_APPLY, 32'd1);
    applied = staged;
    run_cycles(30);
    release_core_reset();
    release_markers = 2;
    wait_apply_done();
    wait_configured();
    shadow = '0;
    commit_shadow('0, applied);
    markers_blocked--;
    align();
    run_cycles(1200);

    // reset with a drain in progress
    while (drain_index < 40) @(posedge clk);
    assert_core_reset();
    markers_blocked++;
    run_cycles(60);
    release_core_reset();
    wait_configured();
    shadow = '0;
    commit_shadow('0, applied);
    markers_blocked--;
    align();
    run_cycles(900);
    rx_run = 1'b0;
    run_cycles(20);
    other = applied;
    other.rx_enable = 1'b0;
    apply_settings(other);
    wait_drained();
  endtask

  task automatic run_apb_reset();
    settings_t setup;
    settings_t same;
    logic [31:0] data;

    // three applies, so a toggle would now stand at one
    apply_settings(random_settings(1'b0, 1'b0));
    apply_settings(random_settings(1'b1, 1'b0));
    setup = random_settings(1'b1, 1'b1);
    apply_settings(setup);
    enc_run = 1'b1;
    rx_run = 1'b1;
    align();
    marker_gap_min = 20;
    marker_gap_max = 120;
    run_cycles(800);

    // presetn alone in traffic
    @(posedge pclk);
    assert_apb_reset();
    apb_blocked_access(ADDRESS_CONTROL, 32'd0);
    repeat (2) @(posedge pclk);
    release_apb_reset();
    apb_expect(ADDRESS_CONTROL, 32'd0);
    apb_expect(ADDRESS_WEIGHTS, 32'd0);
    apb_expect(ADDRESS_APPLY, 32'd0);
    for (int n = 0; n < 8; n++) apb_expect(ADDRESS_PATTERN + 12'(4 * n), 32'd0);
    staged = '0;
    applied = '0;
    run_cycles(1500);
    check_status(1'b1, 1'b1, 1'b1);

    // an apply abandoned by presetn, of the settings the core already has
    same = setup;
    write_staged(same, 1'b1);
    apb_write(ADDRESS_APPLY, 32'd1);
    assert_apb_reset();
    repeat (3) @(posedge pclk);
    release_apb_reset();
    apb_read(ADDRESS_APPLY, data);
    if (data != '0) fail($sformatf("APPLY reads %h after presetn", data));
    staged = '0;
    applied = '0;
    run_cycles(800);

    // the next apply goes through
    setup = random_settings(1'b1, 1'b1);
    write_staged(setup, 1'b1);
    apply_staged();
    marker_request = 1'b1;
    run_cycles(1500);
    rx_run = 1'b0;
    run_cycles(20);
    setup.rx_enable = 1'b0;
    apply_settings(setup);
    wait_drained();
  endtask

  // run selection

  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    limit_ns = 60_000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog after %0d ns in run %s", limit_ns, test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "residue": run_residue();
      "frames": run_frames();
      "close": run_close();
      "apply": run_apply();
      "transmit": run_transmit();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    run_cycles(20);
    if (rx.expected.size() != 0) fail($sformatf("%0d LLR beats never appeared", rx.expected.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d LLR beats, %0d TX steps, %0d underrun cycles, %0d markers ignored while a half drained",
             test_name, llr_beats, tx_steps, underrun_cycles, markers_ignored);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
