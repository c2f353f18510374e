module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // an unknown enable keeps the gate closed, so a gated flop never takes its reset from an unknown clock edge
  always_latch begin
    if (!CLK) enable_latched = ((ENA | SE) === 1'b1);
  end

  assign GCLK = CLK & enable_latched;

endmodule
