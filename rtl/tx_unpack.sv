module tx_unpack #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 cfg_tx_enable,
  input  logic [255:0]         cfg_pattern,
  input  logic [63:0]          chunk_data,
  input  logic                 chunk_valid,
  output logic                 chunk_take,
  output logic [8*LANES-1:0]   tx_data,
  output logic                 tx_valid,
  output logic                 tx_running,
  output logic                 tx_underrun,
  output logic                 tx_clock_enable
);

  localparam int STEP_BITS = 6 * LANES;
  localparam int SELECTS = LANES * (LANES + 1) / 2;

  logic                   clear;
  logic                   idle;
  logic                   started;

  logic [LANES-1:0]       step_format;
  logic [6*LANES-1:0]     step_offset;
  logic [5:0]             step_total;
  logic                   emit;

  logic [63:0]            current_chunk;
  logic [63:0]            next_chunk;
  logic                   current_valid;
  logic                   next_valid;
  logic [5:0]             pointer;
  logic [5:0]             rotate_select [2];
  logic [6:0]             pointer_sum;
  logic                   fits;
  logic                   drained;
  logic [5:0]             pointer_next;
  logic                   kept_current;
  logic                   kept_next;
  logic                   load_current;
  logic                   load_next;

  logic [127:0]           rotate_stage [7];
  logic [SELECTS-1:0]     lane_select_next;
  logic [SELECTS-1:0]     lane_select;
  logic [LANES-1:0]       lane_format;
  logic [STEP_BITS-1:0]   aligned;
  logic                   emitted;
  logic [5:0]             lane_group [LANES];
  logic [8*LANES-1:0]     mapped;

  assign clear = reset | ~cfg_tx_enable;

  // clock gate stays open until the clear has been clocked
  assign tx_clock_enable = cfg_tx_enable | reset | ~idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
      started <= 1'b0;
    end else begin
      idle <= ~cfg_tx_enable;
      started <= cfg_tx_enable;
    end
  end

  // the first enabled cycle restarts the sequencer at slot 0
  slot_sequencer #(
    .LANES        (LANES),
    .ADOPT_AT_WRAP(1)
  ) u_tx_sequencer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .pattern_next(cfg_pattern),
    .restart     (~started),
    .step        (emit),
    .format      (step_format),
    .offset      (step_offset),
    .total       (step_total)
  );

  // read pointer loop
  assign pointer_sum = {1'b0, pointer} + {1'b0, step_total};
  assign fits = ~pointer_sum[6] | (pointer_sum[5:0] == 6'd0);
  assign emit = cfg_tx_enable & started & current_valid & (next_valid | fits);
  assign drained = emit & pointer_sum[6];
  assign pointer_next = emit ? pointer_sum[5:0] : pointer;

  // window refill, one chunk a cycle at most
  assign kept_current = drained ? next_valid : current_valid;
  assign kept_next = ~drained & next_valid;
  assign chunk_take = cfg_tx_enable & chunk_valid & ~kept_next;
  assign load_current = chunk_take & ~kept_current;
  assign load_next = chunk_take & kept_current;

  // rotate_select holds two copies of the pointer for the rotator's selects, and synthesis must keep them apart
  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= 6'd0;
      rotate_select[0] <= 6'd0;
      rotate_select[1] <= 6'd0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      pointer <= pointer_next;
      rotate_select[0] <= pointer_next;
      rotate_select[1] <= pointer_next;
      current_valid <= kept_current | load_current;
      next_valid <= kept_next | load_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_chunk <= chunk_data;
    end else if (drained) begin
      current_chunk <= next_chunk;
    end
    if (load_next) begin
      next_chunk <= chunk_data;
    end
  end

  // window rotation, even and odd bits on separate select copies
  always_comb begin
    rotate_stage[6] = {next_chunk, current_chunk};
    for (int k = 5; k >= 0; k--) begin
      rotate_stage[k] = '0;
      for (int i = 0; i < STEP_BITS + (1 << k) - 1; i++) begin
        if (rotate_select[i % 2][k]) begin
          rotate_stage[k][i] = rotate_stage[k + 1][i + (1 << k)];
        end else begin
          rotate_stage[k][i] = rotate_stage[k + 1][i];
        end
      end
    end
  end

  // lane k starts at bit 4k plus twice the 64QAM lanes below it
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e <= k; e++) begin
        lane_select_next[k * (k + 1) / 2 + e] = (step_offset[6 * k +: 6] == 6'(4 * k + 2 * e));
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned <= rotate_stage[0][STEP_BITS-1:0];
    lane_select <= lane_select_next;
    lane_format <= step_format;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      emitted <= 1'b0;
    end else begin
      emitted <= emit;
    end
  end

  // group extraction and gray map
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_group[k] = '0;
      for (int e = 0; e <= k; e++) begin
        if (lane_select[k * (k + 1) / 2 + e]) begin
          lane_group[k] = lane_group[k] | aligned[4 * k + 2 * e +: 6];
        end
      end
      if (lane_format[k]) begin
        mapped[8 * k +: 4] = level64(lane_group[k][2:0]);
        mapped[8 * k + 4 +: 4] = level64(lane_group[k][5:3]);
      end else begin
        mapped[8 * k +: 4] = level16(lane_group[k][1:0]);
        mapped[8 * k + 4 +: 4] = level16(lane_group[k][3:2]);
      end
    end
  end

  // output registers at the pins
  always_ff @(posedge clk) begin
    if (clear) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_data <= emitted ? mapped : '0;
      tx_valid <= emitted;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (clear) begin
      tx_running <= 1'b0;
      tx_underrun <= 1'b0;
    end else begin
      tx_running <= tx_running | emit;
      tx_underrun <= tx_running & ~emit;
    end
  end

  // stream order, b0 in bit 0
  function automatic logic [3:0] level16(input logic [1:0] bits);
    case ({bits[0], bits[1]})
      2'b00: level16 = 4'sd3;
      2'b01: level16 = 4'sd1;
      2'b11: level16 = -4'sd1;
      default: level16 = -4'sd3;
    endcase
  endfunction

  function automatic logic [3:0] level64(input logic [2:0] bits);
    case ({bits[0], bits[1], bits[2]})
      3'b001: level64 = 4'sd7;
      3'b000: level64 = 4'sd5;
      3'b010: level64 = 4'sd3;
      3'b011: level64 = 4'sd1;
      3'b111: level64 = -4'sd1;
      3'b110: level64 = -4'sd3;
      3'b100: level64 = -4'sd5;
      default: level64 = -4'sd7;
    endcase
  endfunction

endmodule
