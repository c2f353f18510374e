package mdm_model_pkg;

  localparam int MAX_LANES = 10;
  localparam int SLOTS = 128;
  localparam int HALF_LLRS = 16384;
  localparam int HALF_WORDS = 1024;
  localparam int HALF_BEATS = 256;
  localparam int HALF_BITS = 16384;
  localparam int ENCODER_BEATS_PER_HALF = 256;

  // register offsets
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_WEIGHTS = 12'h004;
  localparam logic [11:0] ADDRESS_APPLY = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h010;
  localparam logic [11:0] ADDRESS_PATTERN = 12'h020;

  typedef struct packed {
    bit         rx_enable;
    bit         tx_enable;
    bit [7:0]   w16;
    bit [7:0]   w64;
    bit [255:0] pattern;
  } settings_t;

  typedef bit [3:0] llr_queue_t[$];

  // demapper

  function automatic int saturate(int value);
    int level;
    level = value >>> 8;
    if (level > 7) level = 7;
    if (level < -7) level = -7;
    return level;
  endfunction

  // returns b0 in [3:0], b1 in [7:4], b2 in [11:8]
  function automatic bit [11:0] demap_dimension(bit format, byte sample, bit [7:0] w16, bit [7:0] w64);
    int weight;
    int product;
    int u;
    int b0;
    int b1;
    int b2;
    bit [3:0] l0;
    bit [3:0] l1;
    bit [3:0] l2;
    weight = format ? int'(w64) : int'(w16);
    product = weight * int'(sample);
    u = (product < 0) ? -product : product;
    if (!format) begin
      int k;
      k = 40 * weight;
      b0 = (u <= k) ? u : 2 * u - k;
      b1 = u - k;
      b2 = 0;
    end else begin
      int k2;
      int k4;
      int k6;
      int k10;
      int k12;
      k2 = 32 * weight;
      k4 = 64 * weight;
      k6 = 96 * weight;
      k10 = 160 * weight;
      k12 = 192 * weight;
      if (u <= k2) begin
        b0 = u;
        b1 = 2 * u - k6;
        b2 = u - k2;
      end else if (u <= k4) begin
        b0 = 2 * u - k2;
        b1 = u - k4;
        b2 = u - k2;
      end else if (u <= k6) begin
        b0 = 3 * u - k6;
        b1 = u - k4;
        b2 = k6 - u;
      end else begin
        b0 = 4 * u - k12;
        b1 = 2 * u - k10;
        b2 = k6 - u;
      end
    end
    if (product < 0) b0 = -b0;
    l0 = 4'(saturate(b0));
    l1 = 4'(saturate(b1));
    l2 = 4'(saturate(b2));
    return {l2, l1, l0};
  endfunction

  function automatic bit lane_format(bit [255:0] pattern, int slot, int lane);
    return pattern[2 * ((slot + lane / 2) % SLOTS) + lane % 2];
  endfunction

  function automatic int beat_count(int lanes, bit [255:0] pattern, int slot);
    int count;
    count = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      count += lane_format(pattern, slot, lane) ? 6 : 4;
    end
    return count;
  endfunction

  // LLRs of one beat in stream order
  function automatic llr_queue_t beat_llrs(int lanes, bit [16*MAX_LANES-1:0] data, bit [255:0] pattern,
                                           int slot, bit [7:0] w16, bit [7:0] w64);
    llr_queue_t llrs;
    for (int lane = 0; lane < lanes; lane++) begin
      bit format;
      bit [11:0] in_phase;
      bit [11:0] quadrature;
      format = lane_format(pattern, slot, lane);
      in_phase = demap_dimension(format, byte'(data[16*lane +: 8]), w16, w64);
      quadrature = demap_dimension(format, byte'(data[16*lane+8 +: 8]), w16, w64);
      llrs.push_back(in_phase[3:0]);
      llrs.push_back(in_phase[7:4]);
      if (format) llrs.push_back(in_phase[11:8]);
      llrs.push_back(quadrature[3:0]);
      llrs.push_back(quadrature[7:4]);
      if (format) llrs.push_back(quadrature[11:8]);
    end
    return llrs;
  endfunction

  // transmit levels

  function automatic bit [3:0] gray_level(bit format, bit b0, bit b1, bit b2);
    int magnitude;
    if (!format) begin
      magnitude = b1 ? 1 : 3;
    end else begin
      case ({b1, b2})
        2'b11: magnitude = 1;
        2'b10: magnitude = 3;
        2'b00: magnitude = 5;
        default: magnitude = 7;
      endcase
    end
    return b0 ? 4'(-magnitude) : 4'(magnitude);
  endfunction

  // receive path: stream, framing and drain order

  class rx_model;
    int lanes;
    bit enabled;
    bit aligned;
    int slot;
    settings_t active;
    bit [3:0] half_llrs[HALF_LLRS];
    int fill;
    int closes;
    int erasure_closes;
    longint accepted;
    longint stream_llrs;
    bit [255:0] expected[$];
    bit expected_start[$];
    int expected_words[$];

    function new(int lane_count);
      lanes = lane_count;
      reset();
    endfunction

    function void reset();
      enabled = 0;
      aligned = 0;
      slot = 0;
      fill = 0;
      foreach (half_llrs[i]) half_llrs[i] = 4'd0;
      expected.delete();
      expected_start.delete();
      expected_words.delete();
    endfunction

    // returns 1 when the beat is accepted
    function bit beat(bit [16*MAX_LANES-1:0] data, bit frame, settings_t shadow);
      llr_queue_t llrs;
      if (!enabled) return 0;
      if (!aligned) begin
        if (!frame) return 0;
        aligned = 1;
        fill = 0;
      end
      if (frame) begin
        slot = 0;
        active = shadow;
      end
      llrs = beat_llrs(lanes, data, active.pattern, slot, active.w16, active.w64);
      foreach (llrs[i]) begin
        half_llrs[fill] = llrs[i];
        fill++;
        if (fill == HALF_LLRS) close(HALF_WORDS);
      end
      slot = (slot + lanes / 2) % SLOTS;
      accepted++;
      stream_llrs += llrs.size();
      return 1;
    endfunction

    // beat b of FEC word f carries chunk 8b+f, words at or past the closing count are erasures
    function void close(int words);
      for (int f = 0; f < 8; f++) begin
        for (int b = 0; b < 32; b++) begin
          bit [255:0] data;
          int chunk;
          chunk = 8 * b + f;
          data = '0;
          for (int j = 0; j < 4; j++) begin
            int word;
            word = 4 * chunk + j;
            if (word < words) begin
              for (int i = 0; i < 16; i++) data[64*j + 4*i +: 4] = half_llrs[16*word + i];
            end
          end
          expected.push_back(data);
          expected_start.push_back(b == 0);
          expected_words.push_back(words);
        end
      end
      closes++;
      if (words < HALF_WORDS) erasure_closes++;
      fill = 0;
      foreach (half_llrs[i]) half_llrs[i] = 4'd0;
    endfunction

    function int open_words();
      return (fill + 15) / 16;
    endfunction

    function void disable_receive();
      if (enabled && aligned && fill > 0) close(open_words());
      enabled = 0;
      aligned = 0;
    endfunction

    function void enable_receive();
      enabled = 1;
    endfunction
  endclass

  // transmit path: encoder beats of one start, read back interleaved

  class tx_source;
    bit [63:0] beats[$];

    function void clear();
      beats.delete();
    endfunction

    function longint available();
      return longint'(beats.size() / ENCODER_BEATS_PER_HALF) * HALF_BITS;
    endfunction

    // chunk c of a half is beat c div 8 of FEC word c mod 8
    function bit stream_bit(longint index);
      longint half;
      int offset;
      int chunk;
      int entry;
      bit [63:0] word;
      half = index / HALF_BITS;
      offset = int'(index % HALF_BITS);
      chunk = offset / 64;
      entry = int'(half) * ENCODER_BEATS_PER_HALF + 32 * (chunk % 8) + chunk / 8;
      word = beats[entry];
      return word[offset % 64];
    endfunction
  endclass

  class tx_state;
    longint position;
    int slot;
    bit [255:0] pattern;
    bit took_new;
    longint steps;

    function tx_state copy();
      tx_state other;
      other = new();
      other.position = position;
      other.slot = slot;
      other.pattern = pattern;
      other.took_new = took_new;
      other.steps = steps;
      return other;
    endfunction

    // a step adopts the shadow pattern when it begins at slot 0
    function bit adopts(int lanes);
      return slot == 0;
    endfunction

    function int step_bits(int lanes);
      return beat_count(lanes, pattern, slot);
    endfunction

    function bit [8*MAX_LANES-1:0] step(int lanes, tx_source source);
      bit [8*MAX_LANES-1:0] levels;
      levels = '0;
      for (int lane = 0; lane < lanes; lane++) begin
        bit format;
        bit [5:0] bits;
        format = lane_format(pattern, slot, lane);
        bits = '0;
        for (int i = 0; i < (format ? 6 : 4); i++) bits[i] = source.stream_bit(position + i);
        if (format) begin
          levels[8*lane +: 4] = gray_level(1'b1, bits[0], bits[1], bits[2]);
          levels[8*lane+4 +: 4] = gray_level(1'b1, bits[3], bits[4], bits[5]);
          position += 6;
        end else begin
          levels[8*lane +: 4] = gray_level(1'b0, bits[0], bits[1], 1'b0);
          levels[8*lane+4 +: 4] = gray_level(1'b0, bits[2], bits[3], 1'b0);
          position += 4;
        end
      end
      slot = (slot + lanes / 2) % SLOTS;
      steps++;
      return levels;
    endfunction
  endclass

endpackage
