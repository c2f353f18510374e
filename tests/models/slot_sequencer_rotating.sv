// the rotating sequencer of release 1.0, kept as the reference of the sequencer test
module slot_sequencer_rotating #(
  parameter int LANES = 8,
  parameter bit ADOPT_AT_WRAP = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [255:0]       pattern_next,
  input  logic               restart,
  input  logic               step,
  output logic [LANES-1:0]   format,
  output logic [LANES*6-1:0] offset,
  output logic [5:0]         total
);

  localparam int SLOTS_PER_STEP = LANES / 2;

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

  // active pattern, rotated so that bits 1:0 hold the presented slot
  logic [255:0] active;
  logic [255:0] advanced;
  logic         wrap_adopt;
  logic [255:0] wrap_pattern;

  assign advanced = {active[LANES-1:0], active[255:LANES]};

  generate
    if (ADOPT_AT_WRAP) begin : g_wrap
      logic [6:0] position;
      logic [6:0] position_stepped;

      assign position_stepped = position + 7'(SLOTS_PER_STEP);

      // the next step starts at slot 0 or runs past slot 127
      always_comb begin
        wrap_adopt = step && (position_stepped == 7'd0 || position_stepped > 7'(128 - SLOTS_PER_STEP));
        wrap_pattern = pattern_next;
        for (int back = 1; back < SLOTS_PER_STEP; back++) begin
          if (position_stepped == 7'(128 - back)) begin
            wrap_pattern = (pattern_next << (2 * back)) | (pattern_next >> (256 - 2 * back));
          end
        end
      end

      always_ff @(posedge clk) begin
        if (reset || restart) begin
          position <= '0;
        end else if (step) begin
          position <= position_stepped;
        end
      end
    end else begin : g_no_wrap
      assign wrap_adopt = 1'b0;
      assign wrap_pattern = '0;
    end
  endgenerate

  // offsets of each candidate step, selected late
  logic [LANES*6+5:0] restart_place;
  logic [LANES*6+5:0] advanced_place;
  logic [LANES*6+5:0] wrap_place;

  assign restart_place = place(pattern_next[LANES-1:0]);
  assign advanced_place = place(advanced[LANES-1:0]);
  assign wrap_place = place(wrap_pattern[LANES-1:0]);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      active <= pattern_next;
      {total, offset} <= restart_place;
    end else if (wrap_adopt) begin
      active <= wrap_pattern;
      {total, offset} <= wrap_place;
    end else if (step) begin
      active <= advanced;
      {total, offset} <= advanced_place;
    end
  end

  assign format = active[LANES-1:0];

endmodule
