module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset = ~stage2_n;

endmodule
