module latency_tb;
  import mdm_model_pkg::*;

  parameter int LANES = 8;
  parameter int ADDRESS_BITS = 7;
  localparam int BEATS = 4000;
  localparam int PASS_MARK = 10;
  localparam int LEVELS[5] = '{0, 32, 40, 64, 96};
  localparam bit [7:0] WEIGHT = 8'd255;

  // a group holds 512 words, two halves of 256, over banks of 2**ADDRESS_BITS words
  localparam int BANKS = 512 >> ADDRESS_BITS;
  localparam int HALF_BANKS = BANKS / 2;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [16*LANES-1:0] rx_data = '0;
  logic                rx_valid = 1'b0;
  logic                rx_frame = 1'b0;
  logic [8*LANES-1:0]  tx_data;
  logic                tx_valid;
  logic [255:0]        llr_data;
  logic                llr_valid;
  logic                llr_start;
  logic                enc_ready;
  logic [11:0]         paddr = '0;
  logic                psel = 1'b0;
  logic                penable = 1'b0;
  logic                pwrite = 1'b0;
  logic [31:0]         pwdata = '0;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic [15:0]         scan_out;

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
    .enc_data  (64'd0),
    .enc_valid (1'b0),
    .enc_ready (enc_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(0.4715) clk = ~clk;

  initial begin
    #(3.3);
    forever #(5.0) pclk = ~pclk;
  end

  // every stream LLR with its value and the cycle its sample was on rx_data
  int cycle = 0;
  int errors = 0;
  bit [3:0] llr_value[$];
  int llr_cycle[$];
  int llr_latency[$];
  int worst = 0;
  int worst_index = -1;
  int histogram[32];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("latency test: cycle %0d: %s", cycle, message);
  endfunction

  // a bank write seen at the falling edge lands at the next rising edge
  function automatic void bank_write(int group, int bank, bit [7:0] address, bit [63:0] data);
    int fec_word;
    int chunk;
    int local_word;
    int word;
    fec_word = HALF_BANKS * int'(address >> 5) + bank % HALF_BANKS;
    chunk = 8 * address[4:0] + fec_word;
    local_word = 4 * chunk + group;
    word = local_word + HALF_WORDS * (bank / HALF_BANKS);
    while (16 * (word + 2 * HALF_WORDS) < llr_value.size()) word += 2 * HALF_WORDS;
    for (int i = 0; i < 16; i++) begin
      int index;
      index = 16 * word + i;
      if (index >= llr_value.size()) begin
        if (data[4*i +: 4] != 4'd0) fail($sformatf("word %0d LLR %0d written %0d before its sample", word, i, data[4*i +: 4]));
      end else if (llr_latency[index] < 0 && data[4*i +: 4] != 4'd0) begin
        if (data[4*i +: 4] != llr_value[index]) begin
          fail($sformatf("word %0d LLR %0d written %0d, expected %0d", word, i, data[4*i +: 4], llr_value[index]));
        end else begin
          llr_latency[index] = cycle + 1 - llr_cycle[index];
          histogram[llr_latency[index] < 31 ? llr_latency[index] : 31]++;
          if (llr_latency[index] > worst) begin
            worst = llr_latency[index];
            worst_index = index;
          end
        end
      end
    end
  endfunction

`ifdef NETLIST
  // The flat netlist keeps each macro under an escaped name, which no generate index reaches,
  // so the pins of every realign macro are probed one by one, from a list made from the netlist.
  `define MACRO_PROBE(group, bank, macro) \
    always @(negedge clk) begin \
      if (macro .ce_in && macro .we_in) bank_write(group, bank, macro .addr_in, macro .wd_in); \
    end

  `include "macro_probes.svh"
`else
  for (genvar group = 0; group < 4; group++) begin : g_group_probe
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_probe
      always @(negedge clk) begin
        if (dut.u_realign.g_group[group].g_bank[bank].u_bank.enable && dut.u_realign.g_group[group].g_bank[bank].u_bank.write) begin
          bank_write(group, bank, dut.u_realign.g_group[group].g_bank[bank].u_bank.address,
                     dut.u_realign.g_group[group].g_bank[bank].u_bank.write_data);
        end
      end
    end
  end
`endif

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    #(2.0);
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apply(input bit [255:0] pattern, input bit [7:0] w16, input bit [7:0] w64);
    logic [31:0] data;
    apb_write(ADDRESS_CONTROL, 32'd1);
    apb_write(ADDRESS_WEIGHTS, {16'd0, w64, w16});
    for (int n = 0; n < 8; n++) apb_write(ADDRESS_PATTERN + 12'(4 * n), pattern[32*n +: 32]);
    apb_write(ADDRESS_APPLY, 32'd1);
    do apb_read(ADDRESS_APPLY, data); while (data[0]);
  endtask

  // beat i of a period turns its first (i mod (lanes+1)) lanes to 64QAM
  function automatic bit [255:0] counting_pattern();
    bit [255:0] pattern;
    pattern = '0;
    for (int i = 0; i < SLOTS / (LANES / 2); i++) begin
      for (int lane = 0; lane < i % (LANES + 1); lane++) begin
        pattern[2 * (i * (LANES / 2) + lane / 2) + lane % 2] = 1'b1;
      end
    end
    return pattern;
  endfunction

  // With both weights at 255 and no sample within 2 of a decision level, no LLR is zero,
  // so a zero in a bank write is always padding and never an LLR that has landed.
  function automatic byte clear_sample();
    int value;
    int magnitude;
    bit near;
    do begin
      value = $urandom_range(255) - 128;
      magnitude = value < 0 ? -value : value;
      near = 1'b0;
      foreach (LEVELS[i]) if (magnitude - LEVELS[i] < 2 && LEVELS[i] - magnitude < 2) near = 1'b1;
    end while (near);
    return byte'(value);
  endfunction

  // beats in the second half of the run follow a random pattern
  task automatic send_beats(input bit [255:0] first_pattern, input bit [255:0] second_pattern,
                            input bit [7:0] w16, input bit [7:0] w64);
    int slot;
    int sent;
    bit residue;
    bit [255:0] pattern;
    slot = 0;
    sent = 0;
    residue = 1'b0;
    pattern = first_pattern;
    while (sent < BEATS) begin
      @(negedge clk);
      if ((residue && $urandom_range(1) == 0) || $urandom_range(23) == 0) begin
        rx_valid = 1'b0;
        rx_frame = 1'b0;
        rx_data = {LANES{16'($urandom)}};
        residue = 1'b0;
      end else begin
        bit [16*MAX_LANES-1:0] data;
        llr_queue_t llrs;
        for (int i = 0; i < 2 * MAX_LANES; i++) data[8*i +: 8] = clear_sample();
        if (sent == BEATS / 2) begin
          pattern = second_pattern;
          slot = 0;
        end
        rx_valid = 1'b1;
        rx_frame = (sent == 0 || sent == BEATS / 2);
        rx_data = data[16*LANES-1:0];
        llrs = beat_llrs(LANES, data, pattern, slot, w16, w64);
        foreach (llrs[i]) begin
          if (llrs[i] == 4'd0) fail("stimulus gave a zero LLR");
          llr_value.push_back(llrs[i]);
          llr_cycle.push_back(cycle);
          llr_latency.push_back(-1);
        end
        residue = (llr_value.size() % 16) != 0;
        slot = (slot + LANES / 2) % SLOTS;
        sent++;
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_frame = 1'b0;
  endtask

  initial begin
    bit [255:0] second_pattern;
    int missing;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    // the new pattern is loaded before the marker that starts the second half of the run
    for (int i = 0; i < 8; i++) second_pattern[32*i +: 32] = $urandom;
    apply(counting_pattern(), WEIGHT, WEIGHT);
    fork
      send_beats(counting_pattern(), second_pattern, WEIGHT, WEIGHT);
      begin
        wait (llr_value.size() > HALF_LLRS + 4000);
        apply(second_pattern, WEIGHT, WEIGHT);
      end
    join
    repeat (40) @(posedge clk);

    // the open word at the end is written padded, so every LLR must have landed
    missing = 0;
    foreach (llr_latency[i]) if (llr_latency[i] < 0) missing++;
    if (missing != 0) fail($sformatf("%0d of %0d LLRs never written", missing, llr_latency.size()));
    for (int i = 0; i < 32; i++) if (histogram[i] != 0) $display("latency %0d cycles: %0d LLRs", i, histogram[i]);
    $display("worst latency %0d cycles over %0d LLRs (LLR %0d, word %0d), pass mark %0d",
             worst, llr_latency.size(), worst_index, worst_index / 16, PASS_MARK);
    if (worst > PASS_MARK) fail($sformatf("worst latency %0d cycles above %0d", worst, PASS_MARK));
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
