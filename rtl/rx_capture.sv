module rx_capture #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [16*LANES-1:0]   rx_data,
  input  logic                  rx_valid,
  input  logic                  rx_frame,
  output logic [16*LANES-1:0]   capture_data,
  output logic                  capture_valid,
  output logic                  capture_frame
);

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_frame <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
      capture_frame <= rx_frame;
    end
  end

endmodule
