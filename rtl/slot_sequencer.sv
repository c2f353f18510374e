module slot_sequencer #(
  parameter int LANES = 8,
  parameter bit ADOPT_AT_WRAP = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [255:0]       pattern_next,
  input  logic               restart,
  input  logic               step,
  output logic [LANES-1:0]   format,
  output logic [LANES*6-1:0] offset,
  output logic [5:0]         total
);

  localparam int SLOTS_PER_STEP = LANES / 2;

  // bits of the upper word that a step starting at slot 7 of the lower word reaches
  localparam int HIGH_BITS = LANES - 2;

  // lane offsets and step total from the lane formats
  function automatic logic [LANES*6+5:0] place(input logic [LANES-1:0] formats);
    logic [5:0] wide_lanes;
    wide_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      place[6*lane +: 6] = 6'(4 * lane) + 6'(2 * wide_lanes);
      wide_lanes = wide_lanes + 6'(formats[lane]);
    end
    place[6*LANES +: 6] = 6'(4 * LANES) + 6'(2 * wide_lanes);
  endfunction

  // slot position of the presented step
  logic [6:0] position;
  logic [6:0] position_stepped;
  logic       wrap_due;
  logic       wrap_adopt;
  logic       wait_reload;

  assign position_stepped = position + 7'(SLOTS_PER_STEP);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      position <= '0;
    end else if (step) begin
      position <= position_stepped;
    end
  end

  // adopted pattern
  logic         pattern_load;
  logic         pattern_clk;
  logic [255:0] adopted;

  // The copy also loads while a wrap is due and the step has not come, which is
  // harmless because only a step away from the wrap reads it, and keeps the late
  // step out of that term of the gate's enable. A step at slot 0 that waits takes
  // the shadow pattern again in each cycle, with the copy.
  assign pattern_load = reset || restart || wrap_due || wait_reload;

  clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      (pattern_load),
    .test_enable (test_enable),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    adopted <= pattern_next;
  end

  // slots of the next step, from two adjacent 8-slot words
  logic                  word_carry;
  logic [15:0]           word_hit;
  logic [15:0]           low_word;
  logic [HIGH_BITS-1:0]  high_word;
  logic [HIGH_BITS+15:0] word_pair;
  logic [LANES-1:0]      advanced_format;

  // The word of the stepped position is decoded from the position and its carry, which keeps
  // the adder out of the word selects.
  assign word_carry = position[2:0] >= 3'(8 - SLOTS_PER_STEP);

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      word_hit[word] = position[6:3] == (word_carry ? 4'(word - 1) : 4'(word));
    end
  end

  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int word = 0; word < 16; word++) begin
      low_word |= adopted[16*word +: 16] & {16{word_hit[word]}};
      high_word |= adopted[16*((word+1)%16) +: HIGH_BITS] & {HIGH_BITS{word_hit[word]}};
    end
  end

  assign word_pair = {high_word, low_word};

  always_comb begin
    advanced_format = '0;
    for (int slot = 0; slot < 8; slot++) begin
      advanced_format |= word_pair[2*slot +: LANES] & {LANES{position_stepped[2:0] == 3'(slot)}};
    end
  end

  // adoption at steps that begin at slot 0
  generate
    if (ADOPT_AT_WRAP) begin : g_wrap
      assign wrap_due = position_stepped == 7'd0;
      assign wrap_adopt = step && wrap_due;
      assign wait_reload = position == 7'd0 && !step;
    end else begin : g_no_wrap
      assign wrap_due = 1'b0;
      assign wrap_adopt = 1'b0;
      assign wait_reload = 1'b0;
    end
  endgenerate

  // offsets of each candidate step, selected late
  logic [LANES*6+5:0] restart_place;
  logic [LANES*6+5:0] advanced_place;

  assign restart_place = place(pattern_next[LANES-1:0]);
  assign advanced_place = place(advanced_format);

  always_ff @(posedge clk) begin
    if (reset || restart || wrap_adopt || wait_reload) begin
      format <= pattern_next[LANES-1:0];
      {total, offset} <= restart_place;
    end else if (step) begin
      format <= advanced_format;
      {total, offset} <= advanced_place;
    end
  end

endmodule
