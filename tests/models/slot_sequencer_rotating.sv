// rotating reference of the sequencer test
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

  // pattern in use, rotated so that bits 1:0 hold the first slot of the presented step
  logic [255:0] rotated;
  int           first_slot;
  int           next_slot;

  assign next_slot = (first_slot + SLOTS_PER_STEP) % 128;

  // A rotation by one step wraps within the pattern in use, so a step that runs
  // past slot 127 takes its last slots from the same pattern as its first ones.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      rotated <= pattern_next;
      first_slot <= 0;
    end else if (step) begin
      first_slot <= next_slot;
      if (ADOPT_AT_WRAP && next_slot == 0) begin
        rotated <= pattern_next;
      end else begin
        rotated <= {rotated[LANES-1:0], rotated[255:LANES]};
      end
    end else if (ADOPT_AT_WRAP && first_slot == 0) begin
      rotated <= pattern_next;
    end
  end

  assign format = rotated[LANES-1:0];

  // each lane starts after the bits of the lanes below it
  always_comb begin
    int bits;
    bits = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset[6*lane +: 6] = 6'(bits);
      bits += format[lane] ? 6 : 4;
    end
    total = 6'(bits);
  end

endmodule
