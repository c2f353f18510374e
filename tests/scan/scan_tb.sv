`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int WINDOW = 64;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mdm_slice dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .enc_valid (1'b0),
    .enc_data  ('0),
    .rx_valid  (1'b0),
    .rx_frame  (1'b0),
    .rx_data   ('0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     ('0),
    .pwdata    ('0),
    .enc_ready (),
    .llr_start (),
    .llr_valid (),
    .llr_data  (),
    .tx_valid  (),
    .tx_data   (),
    .prdata    (),
    .pready    (),
    .pslverr   ()
  );

  // expected length and polarity of each chain, -1 where the polarity is open
  int expected_length [CHAINS];
  int expected_polarity [CHAINS];

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int cycles;

  function automatic logic next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // whether chain's output repeats source's input after delay cycles, up to the end of the run
  function automatic int repeats(int chain, int source, int delay, logic polarity);
    for (int t = delay; t < cycles; t++) begin
      if (seen[t][chain] !== (sent[t - delay][source] ^ polarity)) return 0;
    end
    return 1;
  endfunction

  function automatic string polarity_name(int polarity);
    if (polarity < 0) return "either polarity";
    if (polarity > 0) return "inverted";
    return "not inverted";
  endfunction

  initial begin
    string path;
    int file, chain, length, polarity, longest, passed, failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) expected_length[i] = -1;
    while ($fscanf(file, "%d %d %d", chain, length, polarity) == 3) begin
      expected_length[chain] = length;
      expected_polarity[chain] = polarity;
    end
    $fclose(file);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] < 0) $fatal(1, "chain %0d is missing from %s", i, path);
      if (expected_length[i] > longest) longest = expected_length[i];
      state[i] = 32'h9e3779b9 ^ (32'h01000193 * (i + 1));
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "chains too long for the testbench");

    // both clocks run at the 10 ns shift period. The output is sampled before each
    // rising edge, so a chain of n flops repeats its input n cycles later.
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) scan_in[i] = next_bit(i);
      sent[t] = scan_in;
      #5 clk = 1'b1; pclk = 1'b1;
      #5 clk = 1'b0; pclk = 1'b0;
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int found, delay, inverted;
      string measured, expected;

      found = 0;
      delay = -1;
      inverted = -1;
      for (int d = 0; d <= cycles - WINDOW; d++) begin
        for (int p = 0; p < 2; p++) begin
          if (repeats(i, i, d, p[0])) begin
            found++;
            delay = d;
            inverted = p;
          end
        end
      end

      if (found == 1) begin
        measured = $sformatf("%0d flops, %s", delay, polarity_name(inverted));
      end else if (found > 1) begin
        measured = "its pattern repeats at several delays";
      end else begin
        measured = "its own pattern never arrives";
        for (int j = 0; j < CHAINS; j++) begin
          for (int d = 0; d <= cycles - WINDOW; d++) begin
            for (int p = 0; p < 2; p++) begin
              if (j != i && repeats(i, j, d, p[0]))
                measured = $sformatf("%s, scan_in[%0d] does after %0d", measured, j, d);
            end
          end
        end
      end
      expected = $sformatf("%0d flops, %s", expected_length[i], polarity_name(expected_polarity[i]));

      if (found == 1 && delay == expected_length[i]
          && (expected_polarity[i] < 0 || inverted == expected_polarity[i])) begin
        $display("chain %0d: %s (expected %s): pass", i, measured, expected);
        passed++;
      end else begin
        $display("chain %0d: %s (expected %s): FAIL", i, measured, expected);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
