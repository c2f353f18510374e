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
  output logic [LANES-1:0]   next_format,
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

  // slot position of the step after the presented one
  logic [6:0] position_stepped;
  logic       wrap_due;
  logic       wrap_adopt;
  logic       wait_reload;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      position_stepped <= 7'(SLOTS_PER_STEP);
    end else if (step) begin
      position_stepped <= position_stepped + 7'(SLOTS_PER_STEP);
    end
  end

  // adopted pattern
  logic         pattern_load;
  logic         pattern_clk;
  logic [255:0] adopted;

  // The copy also loads while a wrap is due and the step has not come, which is
  // harmless because only a step away from the wrap reads it. A step at slot 0
  // that waits takes the shadow pattern again in each cycle, with the copy.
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

  // The slots of a step are read a cycle ahead, when the step before it is
  // presented, so that the step itself only adds up the lane offsets. These are
  // the slots of the step after the next, from two adjacent 8-slot words.
  logic                  word_carry;
  logic [15:0]           word_hit;
  logic [15:0]           low_word;
  logic [HIGH_BITS-1:0]  high_word;
  logic [HIGH_BITS+15:0] word_pair;
  logic [2:0]            following_slot;
  logic [LANES-1:0]      following_format;

  // The word of the following position is decoded from the stepped position and its carry,
  // which keeps the adder out of the word selects.
  assign word_carry = position_stepped[2:0] >= 3'(8 - SLOTS_PER_STEP);
  assign following_slot = position_stepped[2:0] + 3'(SLOTS_PER_STEP);

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      word_hit[word] = position_stepped[6:3] == (word_carry ? 4'(word - 1) : 4'(word));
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
    following_format = '0;
    for (int slot = 0; slot < 8; slot++) begin
      following_format |= word_pair[2*slot +: LANES] & {LANES{following_slot == 3'(slot)}};
    end
  end

  // adoption at steps that begin at slot 0
  generate
    if (ADOPT_AT_WRAP) begin : g_wrap
      assign wrap_due = position_stepped == 7'd0;
      assign wrap_adopt = step && wrap_due;
      assign wait_reload = position_stepped == 7'(SLOTS_PER_STEP) && !step;
    end else begin : g_no_wrap
      assign wrap_due = 1'b0;
      assign wrap_adopt = 1'b0;
      assign wait_reload = 1'b0;
    end
  endgenerate

  // slots of the next step
  always_ff @(posedge clk) begin
    if (reset || restart || wrap_adopt || wait_reload) begin
      next_format <= pattern_next[LANES +: LANES];
    end else if (step) begin
      next_format <= following_format;
    end
  end

  // offsets of each candidate step, selected late
  logic [LANES*6+5:0] restart_place;
  logic [LANES*6+5:0] next_place;

  assign restart_place = place(pattern_next[LANES-1:0]);
  assign next_place = place(next_format);

  always_ff @(posedge clk) begin
    if (reset || restart || wrap_adopt || wait_reload) begin
      format <= pattern_next[LANES-1:0];
      {total, offset} <= restart_place;
    end else if (step) begin
      format <= next_format;
      {total, offset} <= next_place;
    end
  end

endmodule
