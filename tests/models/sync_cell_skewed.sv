// two-flop synchronizer whose input arrives through a random path delay
module sync_cell (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // Up to the crossing paths' maximum-delay constraint, one clk period. A change
  // delayed by the full period arrives in the picosecond in which the next one is
  // launched, and the launch takes effect after the flops of that picosecond have
  // sampled, so a sample never takes one bit of a word older than another by more
  // than one clk edge.
  localparam int MAX_DELAY = 943;

  logic   arrived;
  logic   stage1;
  logic   stage2;
  longint last_arrival;

  initial begin
    arrived = data_in;
    last_arrival = 0;
  end

  // Every change draws a new delay, so that the bits of one word reach their
  // flops in a different order at each change. A change never overtakes the
  // one before it.
  always @(data_in) begin
    longint arrival;
    arrival = longint'($time) + longint'($urandom_range(MAX_DELAY));
    if (arrival < last_arrival) arrival = last_arrival;
    last_arrival = arrival;
    fork
      automatic logic   value = data_in;
      automatic longint wait_ps = arrival - longint'($time);
      begin
        #(wait_ps);
        arrived = value;
      end
    join_none
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= arrived;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
