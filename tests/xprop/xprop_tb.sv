module xprop_tb;

  parameter int LANES = 8;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n;
  logic                presetn;
  logic [16*LANES-1:0] rx_data = '0;
  logic                rx_valid = 1'b0;
  logic                rx_frame = 1'b0;
  logic [8*LANES-1:0]  tx_data;
  logic                tx_valid;
  logic [255:0]        llr_data;
  logic                llr_valid;
  logic                llr_start;
  logic [63:0]         enc_data = '0;
  logic                enc_valid = 1'b0;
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
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  int errors = 0;
  bit judge_core = 1'b0;
  bit judge_apb = 1'b0;

  // control outputs first, then the data outputs that must read zero while idle
  always @(negedge clk) begin
    if (judge_core) begin
      if ($isunknown({llr_valid, llr_start, tx_valid, enc_ready})) begin
        errors++;
        if (errors <= 10) $display("xprop: time %0t: llr_valid %b llr_start %b tx_valid %b enc_ready %b", $realtime, llr_valid, llr_start, tx_valid, enc_ready);
      end
      if ($isunknown(llr_data) || $isunknown(tx_data)) begin
        errors++;
        if (errors <= 10) $display("xprop: time %0t: llr_data or tx_data unknown", $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (judge_apb) begin
      if ($isunknown({pready, pslverr}) || $isunknown(prdata)) begin
        errors++;
        if (errors <= 10) $display("xprop: time %0t: pready %b pslverr %b prdata %h", $realtime, pready, pslverr, prdata);
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // receive and transmit stay disabled throughout, so only the resets open the clock gates
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    judge_apb = 1'b1;
    repeat (3) @(posedge clk);
    judge_core = 1'b1;
    repeat (2) @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(12'h00c);
    apb_read(12'h014);
    repeat (300) @(posedge clk);

    // core reset alone with transmit still disabled
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    apb_read(12'h008);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL (%0d unknown samples)", errors);
    $finish;
  end

endmodule
