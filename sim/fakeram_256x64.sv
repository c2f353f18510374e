// Simulation model of the kit's fakeram_256x64, written from its Liberty and
// LEF: 256 words of 64 bits, one port, everything sampled at the rising clk.
// With ce_in high a write stores wd_in at addr_in and a read loads rd_out;
// rd_out holds through writes and idle cycles, as the model of fakeram7_128x64.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  // read data holds through writes and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
