module model_check;
  import mdm_model_pkg::*;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("model check: %s", message);
  endfunction

  function automatic int signed_llr(bit [3:0] llr);
    return int'($signed(llr));
  endfunction

  // a level sent as y = level x 20 (16QAM) or level x 16 (64QAM) comes back with the signs of the sent bits
  task automatic check_round_trip();
    for (int format = 0; format < 2; format++) begin
      for (int code = 0; code < (format ? 8 : 4); code++) begin
        bit [2:0] bits;
        bit [3:0] level;
        bit [11:0] llrs;
        int sample;
        bits = 3'(code);
        level = format ? gray_level(1'b1, bits[2], bits[1], bits[0]) : gray_level(1'b0, bits[1], bits[0], 1'b0);
        sample = int'($signed(level)) * (format ? 16 : 20);
        llrs = demap_dimension(format[0], byte'(sample), 8'd64, 8'd64);
        for (int i = 0; i < (format ? 3 : 2); i++) begin
          bit sent;
          int value;
          sent = format ? bits[2-i] : bits[1-i];
          value = signed_llr(llrs[4*i +: 4]);
          if (value == 0 || (value < 0) != sent) begin
            fail($sformatf("format %0d bits %b level %0d: LLR b%0d is %0d", format, bits, int'($signed(level)), i, value));
          end
        end
      end
    end
  endtask

  // every LLR within -7 to +7, and no third LLR for 16QAM
  task automatic check_breakpoints();
    for (int weight = 1; weight < 256; weight += 7) begin
      for (int sample = -128; sample < 128; sample++) begin
        bit [11:0] here;
        here = demap_dimension(1'b0, byte'(sample), 8'(weight), 8'(weight));
        if (signed_llr(here[3:0]) < -7 || signed_llr(here[3:0]) > 7) fail("16QAM LLR out of range");
        if (here[11:8] != 4'd0) fail("16QAM has a third LLR");
        here = demap_dimension(1'b1, byte'(sample), 8'(weight), 8'(weight));
        for (int i = 0; i < 3; i++) if (here[4*i +: 4] == 4'b1000) fail("code -8 produced");
      end
    end
    if (saturate(-1) != -1) fail("floor of -1/256 is not -1");
    if (saturate(255) != 0) fail("floor of 255/256 is not 0");
    if (saturate(100000) != 7 || saturate(-100000) != -7) fail("saturation");
  endtask

  // hand-worked values
  task automatic check_values();
    bit [11:0] llrs;
    llrs = demap_dimension(1'b1, 8'sd100, 8'd0, 8'd200);
    // u = 20000, K2 = 6400, K4 = 12800, K6 = 19200, K10 = 32000, K12 = 38400
    // b0 = 4u - K12 = 41600 -> 162 -> 7, b1 = 2u - K10 = 8000 -> 31 -> 7, b2 = K6 - u = -800 -> -4
    if (llrs != {4'(-4), 4'd7, 4'd7}) fail($sformatf("64QAM at 100 x 200: %h", llrs));
    llrs = demap_dimension(1'b1, -8'sd10, 8'd0, 8'd100);
    // u = 1000 <= K2 = 3200: b0 = -1000 -> -4, b1 = 2000 - 9600 -> -30 -> -7, b2 = 1000 - 3200 -> -9 -> -7
    if (llrs != {4'(-7), 4'(-7), 4'(-4)}) fail($sformatf("64QAM at -10 x 100: %h", llrs));
    llrs = demap_dimension(1'b0, 8'sd50, 8'd30, 8'd0);
    // u = 1500 > K = 1200: b0 = 1800 -> 7, b1 = 300 -> 1
    if (llrs != {4'd0, 4'd1, 4'd7}) fail($sformatf("16QAM at 50 x 30: %h", llrs));
  endtask

  // every stream word of a half is drained once, and every encoder beat is read once
  task automatic check_orders();
    rx_model rx;
    tx_source source;
    int seen[HALF_WORDS];
    int beats_seen[ENCODER_BEATS_PER_HALF];
    settings_t setup;
    rx = new(8);
    rx.enable_receive();
    setup = '0;
    setup.w16 = 8'd1;
    for (int beat = 0; beat < HALF_LLRS / 32; beat++) begin
      bit [16*MAX_LANES-1:0] data;
      data = '0;
      void'(rx.beat(data, beat == 0, setup));
    end
    if (rx.closes != 1 || rx.expected.size() != HALF_BEATS) fail("a full half did not close once");
    for (int b = 0; b < HALF_BEATS; b++) begin
      if (rx.expected_start[b] != (b % 32 == 0)) fail($sformatf("llr_start on drain beat %0d", b));
    end
    for (int f = 0; f < 8; f++) begin
      for (int b = 0; b < 32; b++) begin
        for (int j = 0; j < 4; j++) seen[4 * (8 * b + f) + j]++;
      end
    end
    foreach (seen[s]) if (seen[s] != 1) fail($sformatf("stream word %0d drained %0d times", s, seen[s]));
    source = new();
    for (int e = 0; e < ENCODER_BEATS_PER_HALF; e++) source.beats.push_back(64'(e));
    for (int chunk = 0; chunk < HALF_BEATS; chunk++) begin
      int beat;
      beat = 0;
      for (int i = 0; i < 8; i++) beat |= int'(source.stream_bit(64 * chunk + i)) << i;
      beats_seen[beat]++;
      if (beat != 32 * (chunk % 8) + chunk / 8) fail($sformatf("chunk %0d reads encoder beat %0d", chunk, beat));
    end
    foreach (beats_seen[e]) if (beats_seen[e] != 1) fail($sformatf("encoder beat %0d read %0d times", e, beats_seen[e]));
  endtask

  initial begin
    check_round_trip();
    check_breakpoints();
    check_values();
    check_orders();
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d)", errors);
    $finish;
  end

endmodule
