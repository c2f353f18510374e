// an empty view of the kit's clock gate cell: both sides of the proof keep the
// same instances, so the gated clocks match by name
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
