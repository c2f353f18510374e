module apb_regs (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic [11:2]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         apply_start,
  output logic         applied_rx_enable,
  output logic         applied_tx_enable,
  output logic [7:0]   applied_w16,
  output logic [7:0]   applied_w64,
  output logic [255:0] applied_pattern,
  input  logic         apply_busy,
  input  logic         status_configured,
  input  logic         status_rx_aligned,
  input  logic         status_tx_running,
  input  logic [15:0]  status_underruns
);

  logic         select_control;
  logic         select_weights;
  logic         select_apply;
  logic         select_status;
  logic         select_underruns;
  logic         select_pattern;
  logic         listed;
  logic         access;
  logic         write_error;
  logic         error;
  logic         write_taken;
  logic [31:0]  read_value;

  logic         staged_rx_enable;
  logic         staged_tx_enable;
  logic [7:0]   staged_w16;
  logic [7:0]   staged_w64;
  logic [31:0]  staged_pattern [8];

  // address decode
  assign select_control = (paddr == 10'd0);
  assign select_weights = (paddr == 10'd1);
  assign select_apply = (paddr == 10'd2);
  assign select_status = (paddr == 10'd3);
  assign select_underruns = (paddr == 10'd4);
  assign select_pattern = (paddr[11:5] == 7'd1);
  assign listed = select_control | select_weights | select_apply | select_status | select_underruns | select_pattern;

  // access phase, no wait states
  assign pready = ~apb_reset;
  assign access = psel & penable & ~apb_reset;
  assign write_error = select_status | select_underruns | (select_apply & pwdata[0] & apply_busy);
  assign error = ~listed | (pwrite & write_error);
  assign pslverr = access & error;
  assign write_taken = access & pwrite & ~error;
  assign apply_start = write_taken & select_apply & pwdata[0];

  // staged copy
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      staged_rx_enable <= 1'b0;
      staged_tx_enable <= 1'b0;
      staged_w16 <= 8'd0;
      staged_w64 <= 8'd0;
      for (int n = 0; n < 8; n++) begin
        staged_pattern[n] <= 32'd0;
      end
    end else if (write_taken) begin
      if (select_control) begin
        staged_rx_enable <= pwdata[0];
        staged_tx_enable <= pwdata[1];
      end
      if (select_weights) begin
        staged_w16 <= pwdata[7:0];
        staged_w64 <= pwdata[15:8];
      end
      for (int n = 0; n < 8; n++) begin
        if (select_pattern && paddr[4:2] == 3'(n)) begin
          staged_pattern[n] <= pwdata;
        end
      end
    end
  end

  // applied copy, held while the handshake runs
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      applied_rx_enable <= 1'b0;
      applied_tx_enable <= 1'b0;
      applied_w16 <= 8'd0;
      applied_w64 <= 8'd0;
      applied_pattern <= '0;
    end else if (apply_start) begin
      applied_rx_enable <= staged_rx_enable;
      applied_tx_enable <= staged_tx_enable;
      applied_w16 <= staged_w16;
      applied_w64 <= staged_w64;
      for (int n = 0; n < 8; n++) begin
        applied_pattern[32 * n +: 32] <= staged_pattern[n];
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (select_control) begin
      read_value[1:0] = {staged_tx_enable, staged_rx_enable};
    end
    if (select_weights) begin
      read_value[15:0] = {staged_w64, staged_w16};
    end
    if (select_apply) begin
      read_value[0] = apply_busy;
    end
    if (select_status) begin
      read_value[3:0] = {status_tx_running, status_rx_aligned, status_configured, apply_busy};
    end
    if (select_underruns) begin
      read_value[15:0] = status_underruns;
    end
    if (select_pattern) begin
      read_value = staged_pattern[paddr[4:2]];
    end
  end

  assign prdata = (access & ~pwrite & listed) ? read_value : 32'd0;

endmodule
