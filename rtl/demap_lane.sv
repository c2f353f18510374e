module demap_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [15:0] sample,
  input  logic [7:0]  weight16,
  input  logic [7:0]  weight64,
  input  logic        format,
  input  logic [13:0] k16,
  input  logic [12:0] k64_2,
  input  logic [13:0] k64_4,
  input  logic [14:0] k64_6,
  input  logic [15:0] k64_10,
  input  logic [15:0] k64_12,
  output logic [23:0] llr
);

  // limit to -7..7, after an optional negation
  function automatic logic [3:0] saturate(input logic signed [10:0] floor_level, input logic negate);
    logic signed [10:0] level;
    level = negate ? ~floor_level : floor_level;
    if (level > 11'sd7) begin
      saturate = 4'd7;
    end else if (level < -11'sd7) begin
      saturate = 4'b1001;
    end else begin
      saturate = level[3:0];
    end
  endfunction

  // The magnitude is formed as the ones complement times the weight plus one
  // more weight for a negative sample, so no increment precedes the multiplier.
  logic       sign_i;
  logic       sign_q;
  logic [6:0] ones_i;
  logic [6:0] ones_q;

  assign sign_i = sample[7];
  assign sign_q = sample[15];
  assign ones_i = sample[6:0] ^ {7{sign_i}};
  assign ones_q = sample[14:8] ^ {7{sign_q}};

  // first product stage
  logic [11:0] low_i16;
  logic [11:0] low_i64;
  logic [11:0] low_q16;
  logic [11:0] low_q64;
  logic [10:0] high_i16;
  logic [10:0] high_i64;
  logic [10:0] high_q16;
  logic [10:0] high_q64;
  logic        product_sign_i;
  logic        product_sign_q;

  always_ff @(posedge clk) begin
    low_i16 <= 12'(weight16 * ones_i[3:0]) + (sign_i ? 12'(weight16) : 12'd0);
    low_i64 <= 12'(weight64 * ones_i[3:0]) + (sign_i ? 12'(weight64) : 12'd0);
    low_q16 <= 12'(weight16 * ones_q[3:0]) + (sign_q ? 12'(weight16) : 12'd0);
    low_q64 <= 12'(weight64 * ones_q[3:0]) + (sign_q ? 12'(weight64) : 12'd0);
    high_i16 <= 11'(weight16 * ones_i[6:4]);
    high_i64 <= 11'(weight64 * ones_i[6:4]);
    high_q16 <= 11'(weight16 * ones_q[6:4]);
    high_q64 <= 11'(weight64 * ones_q[6:4]);
    product_sign_i <= sign_i;
    product_sign_q <= sign_q;
  end

  // scaled magnitudes, and three times the 64qam ones to keep the trees to two operands
  logic [14:0] magnitude_i16;
  logic [14:0] magnitude_i64;
  logic [14:0] magnitude_q16;
  logic [14:0] magnitude_q64;
  logic [16:0] triple_i64;
  logic [16:0] triple_q64;
  logic        magnitude_sign_i;
  logic        magnitude_sign_q;
  logic        magnitude_format;

  // Only the beat's own format loads its magnitudes, so the other format's tree
  // holds still. Its llr is never selected.
  logic square_clk;
  logic wide_clk;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (!format),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (format),
    .test_enable (test_enable),
    .gated_clk   (wide_clk)
  );

  always_ff @(posedge square_clk) begin
    magnitude_i16 <= 15'(low_i16) + {high_i16, 4'd0};
    magnitude_q16 <= 15'(low_q16) + {high_q16, 4'd0};
  end

  always_ff @(posedge wide_clk) begin
    magnitude_i64 <= 15'(low_i64) + {high_i64, 4'd0};
    magnitude_q64 <= 15'(low_q64) + {high_q64, 4'd0};
    triple_i64 <= 17'(low_i64) + 17'({low_i64, 1'b0}) + 17'({high_i64, 4'd0}) + {high_i64, 5'd0};
    triple_q64 <= 17'(low_q64) + 17'({low_q64, 1'b0}) + 17'({high_q64, 4'd0}) + {high_q64, 5'd0};
  end

  always_ff @(posedge clk) begin
    magnitude_sign_i <= product_sign_i;
    magnitude_sign_q <= product_sign_q;
    magnitude_format <= format;
  end

  // llr trees, i then q
  logic [14:0] square_magnitude [2];
  logic [14:0] wide_magnitude [2];
  logic [16:0] wide_triple [2];
  logic        negative [2];
  logic [7:0]  square_llr [2];
  logic [11:0] wide_llr [2];

  assign square_magnitude[0] = magnitude_i16;
  assign square_magnitude[1] = magnitude_q16;
  assign wide_magnitude[0] = magnitude_i64;
  assign wide_magnitude[1] = magnitude_q64;
  assign wide_triple[0] = triple_i64;
  assign wide_triple[1] = triple_q64;
  assign negative[0] = magnitude_sign_i;
  assign negative[1] = magnitude_sign_q;

  for (genvar dim = 0; dim < 2; dim++) begin : g_dim
    logic [18:0]        u16;
    logic [18:0]        u64;
    logic [18:0]        u64_triple;
    logic [18:0]        borrow;
    logic signed [10:0] square_bit0 [2];
    logic signed [10:0] square_bit1;
    logic signed [10:0] wide_bit0 [4];
    logic signed [10:0] wide_bit1 [3];
    logic signed [10:0] wide_bit2 [2];
    logic signed [10:0] square_bit0_sel;
    logic signed [10:0] wide_bit0_sel;
    logic signed [10:0] wide_bit1_sel;
    logic signed [10:0] wide_bit2_sel;
    logic               above;
    logic               above2;
    logic               above4;
    logic               above6;

    assign u16 = 19'(square_magnitude[dim]);
    assign u64 = 19'(wide_magnitude[dim]);
    assign u64_triple = 19'(wide_triple[dim]);
    assign borrow = 19'(negative[dim]);

    // 16qam pieces, floor of value / 256
    assign square_bit0[0] = 11'((u16 - borrow) >> 8);
    assign square_bit0[1] = 11'((19'd2 * u16 - 19'(k16) - borrow) >> 8);
    assign square_bit1 = 11'((u16 - 19'(k16)) >> 8);
    assign above = u16 > 19'(k16);
    assign square_bit0_sel = above ? square_bit0[1] : square_bit0[0];

    // 64qam pieces
    assign wide_bit0[0] = 11'((u64 - borrow) >> 8);
    assign wide_bit0[1] = 11'((19'd2 * u64 - 19'(k64_2) - borrow) >> 8);
    assign wide_bit0[2] = 11'((u64_triple - 19'(k64_6) - borrow) >> 8);
    assign wide_bit0[3] = 11'((19'd4 * u64 - 19'(k64_12) - borrow) >> 8);
    assign wide_bit1[0] = 11'((19'd2 * u64 - 19'(k64_6)) >> 8);
    assign wide_bit1[1] = 11'((u64 - 19'(k64_4)) >> 8);
    assign wide_bit1[2] = 11'((19'd2 * u64 - 19'(k64_10)) >> 8);
    assign wide_bit2[0] = 11'((u64 - 19'(k64_2)) >> 8);
    assign wide_bit2[1] = 11'((19'(k64_6) - u64) >> 8);

    assign above2 = u64 > 19'(k64_2);
    assign above4 = u64 > 19'(k64_4);
    assign above6 = u64 > 19'(k64_6);

    assign wide_bit0_sel = above6 ? wide_bit0[3] : above4 ? wide_bit0[2] : above2 ? wide_bit0[1] : wide_bit0[0];
    assign wide_bit1_sel = above6 ? wide_bit1[2] : above2 ? wide_bit1[1] : wide_bit1[0];
    assign wide_bit2_sel = above4 ? wide_bit2[1] : wide_bit2[0];

    assign square_llr[dim] = {saturate(square_bit1, 1'b0), saturate(square_bit0_sel, negative[dim])};
    assign wide_llr[dim] = {saturate(wide_bit2_sel, 1'b0), saturate(wide_bit1_sel, 1'b0), saturate(wide_bit0_sel, negative[dim])};
  end

  // format select
  always_ff @(posedge clk) begin
    llr <= magnitude_format ? {wide_llr[1], wide_llr[0]} : {8'd0, square_llr[1], square_llr[0]};
  end

endmodule
