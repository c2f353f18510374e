module config_sync (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apply_start,
  input  logic         applied_rx_enable,
  input  logic         applied_tx_enable,
  input  logic [7:0]   applied_w16,
  input  logic [7:0]   applied_w64,
  input  logic [255:0] applied_pattern,
  output logic         apply_busy,
  output logic         status_configured,
  output logic         status_rx_aligned,
  output logic         status_tx_running,
  output logic [15:0]  status_underruns,

  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         rx_aligned,
  input  logic         tx_running,
  input  logic         tx_underrun,
  output logic         cfg_configured,
  output logic         cfg_rx_enable,
  output logic         cfg_tx_enable,
  output logic [255:0] cfg_pattern,
  output logic [7:0]   cfg_w16,
  output logic [7:0]   cfg_w64,
  output logic [13:0]  cfg_k16,
  output logic [12:0]  cfg_k64_2,
  output logic [13:0]  cfg_k64_4,
  output logic [14:0]  cfg_k64_6,
  output logic [15:0]  cfg_k64_10,
  output logic [15:0]  cfg_k64_12
);

  logic        request;
  logic        acknowledge_apb;
  logic        reload_apb;
  logic [15:0] underrun_gray_apb;
  logic        underrun_zero_apb;

  logic        request_core;
  logic        apb_reset_core;
  logic        request_seen;
  logic        load;
  logic        load_delayed;
  logic        acknowledge;
  logic        reload_wanted;
  logic        shadow_rx_enable;
  logic        shadow_tx_enable;
  logic [15:0] underrun_count;
  logic [15:0] underrun_gray;
  logic        underrun_zero;

  // request, apb side
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (request) begin
      request <= ~acknowledge_apb;
    end else begin
      request <= ~acknowledge_apb & (apply_start | reload_apb);
    end
  end

  assign apply_busy = request | acknowledge_apb;

  sync_cell u_acknowledge_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (acknowledge),
    .data_out(acknowledge_apb)
  );

  sync_cell u_reload_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (reload_wanted),
    .data_out(reload_apb)
  );

  // request, core side
  sync_cell u_request_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (request),
    .data_out(request_core)
  );

  sync_cell u_apb_reset_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (apb_reset),
    .data_out(apb_reset_core)
  );

  // the apb reset freezes the detector, so it never loads the shadow
  assign load = request_core & ~request_seen & ~apb_reset_core;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      load_delayed <= 1'b0;
      acknowledge <= 1'b0;
      reload_wanted <= 1'b0;
    end else begin
      if (!apb_reset_core) begin
        request_seen <= request_core;
      end
      load_delayed <= load;
      acknowledge <= load_delayed | (acknowledge & request_core);
      reload_wanted <= ~(cfg_configured | load | load_delayed);
    end
  end

  // shadow load, a qualified crossing of the applied copy
  logic shadow_clk;
  logic constant_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_pattern <= applied_pattern;
    cfg_w16 <= applied_w16;
    cfg_w64 <= applied_w64;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_rx_enable <= 1'b0;
      shadow_tx_enable <= 1'b0;
    end else if (load) begin
      shadow_rx_enable <= applied_rx_enable;
      shadow_tx_enable <= applied_tx_enable;
    end
  end

  // tree constants and enables one cycle later
  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (load_delayed),
    .test_enable (test_enable),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    cfg_k16 <= 14'({cfg_w16, 5'd0}) + 14'({cfg_w16, 3'd0});
    cfg_k64_2 <= {cfg_w64, 5'd0};
    cfg_k64_4 <= {cfg_w64, 6'd0};
    cfg_k64_6 <= 15'({cfg_w64, 6'd0}) + 15'({cfg_w64, 5'd0});
    cfg_k64_10 <= 16'({cfg_w64, 7'd0}) + 16'({cfg_w64, 5'd0});
    cfg_k64_12 <= 16'({cfg_w64, 7'd0}) + 16'({cfg_w64, 6'd0});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_configured <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_tx_enable <= 1'b0;
    end else if (load_delayed) begin
      cfg_configured <= 1'b1;
      cfg_rx_enable <= shadow_rx_enable;
      cfg_tx_enable <= shadow_tx_enable;
    end
  end

  // underrun count in gray code
  always_ff @(posedge clk) begin
    if (reset) begin
      underrun_count <= 16'd0;
      underrun_zero <= 1'b1;
    end else if (tx_underrun && underrun_count != 16'hffff) begin
      underrun_count <= underrun_count + 16'd1;
      underrun_zero <= 1'b0;
    end
  end

  // The clear changes several bits of the Gray word at once. The word holds
  // while the core is in reset, so it clears at least two edges after the zero
  // flag rises, and every pclk sample that can mix old and cleared bits sees the
  // flag set and reads zero. The flag can fall no earlier than the edge after,
  // because underruns need transmit, which waits for the reload.
  always_ff @(posedge clk) begin
    if (!reset) begin
      underrun_gray <= underrun_count ^ (underrun_count >> 1);
    end
  end

  // status into pclk
  sync_cell u_configured_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (cfg_configured),
    .data_out(status_configured)
  );

  sync_cell u_aligned_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (rx_aligned),
    .data_out(status_rx_aligned)
  );

  sync_cell u_running_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (tx_running),
    .data_out(status_tx_running)
  );

  sync_cell u_underrun_zero_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (underrun_zero),
    .data_out(underrun_zero_apb)
  );

  for (genvar i = 0; i < 16; i++) begin : g_underrun
    sync_cell u_sync (
      .clk     (pclk),
      .reset   (apb_reset),
      .data_in (underrun_gray[i]),
      .data_out(underrun_gray_apb[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      status_underruns[i] = ~underrun_zero_apb & ^(underrun_gray_apb >> i);
    end
  end

endmodule
