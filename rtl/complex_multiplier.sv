// Four-stage complex multiplier, one product per cycle. Each real product a * b is
// cut into three 18x8 partial products, and the six pieces of each output part are
// reduced to a sum and a carry row. The two rows are then added in two halves of
// about 21 bits, with the low half's carry registered between them.
module complex_multiplier (
  input  logic                clk,
  input  logic                conjugate,
  input  logic signed [17:0]  a_re,
  input  logic signed [17:0]  a_im,
  input  logic signed [23:0]  b_re,
  input  logic signed [23:0]  b_im,
  output logic signed [42:0]  product_re,
  output logic signed [42:0]  product_im
);

  // One 3:2 compressor level on full-width rows
  function automatic logic [42:0] sum_row(input logic [42:0] x, input logic [42:0] y, input logic [42:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [42:0] carry_row(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z, input logic carry_in);
    logic [41:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority, carry_in};
  endfunction

  // Partial products

  // The two low pieces of b are unsigned and the top piece is signed.
  logic signed [26:0] piece_rr [3];
  logic signed [26:0] piece_ii [3];
  logic signed [26:0] piece_ri [3];
  logic signed [26:0] piece_ir [3];
  logic               conjugate_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      piece_rr[k] <= a_re * $signed({1'b0, b_re[8*k +: 8]});
      piece_ii[k] <= a_im * $signed({1'b0, b_im[8*k +: 8]});
      piece_ri[k] <= a_re * $signed({1'b0, b_im[8*k +: 8]});
      piece_ir[k] <= a_im * $signed({1'b0, b_re[8*k +: 8]});
    end
    piece_rr[2] <= a_re * $signed(b_re[23:16]);
    piece_ii[2] <= a_im * $signed(b_im[23:16]);
    piece_ri[2] <= a_re * $signed(b_im[23:16]);
    piece_ir[2] <= a_im * $signed(b_re[23:16]);
    conjugate_1 <= conjugate;
  end

  // Carry-save reduction

  // A subtracted product enters as its three pieces inverted. Each inversion is one
  // short of the negative, so the three missing ones ride in at bit 0 of three carry rows.
  logic [42:0] add_re [3];
  logic [42:0] subtract_re [3];
  logic [42:0] add_im [3];
  logic [42:0] subtract_im [3];
  logic [42:0] level1_sum_re;
  logic [42:0] level1_carry_re;
  logic [42:0] level2_sum_re;
  logic [42:0] level2_carry_re;
  logic [42:0] level3_sum_re;
  logic [42:0] level3_carry_re;
  logic [42:0] level4_sum_re;
  logic [42:0] level4_carry_re;
  logic [42:0] level1_sum_im;
  logic [42:0] level1_carry_im;
  logic [42:0] level2_sum_im;
  logic [42:0] level2_carry_im;
  logic [42:0] level3_sum_im;
  logic [42:0] level3_carry_im;
  logic [42:0] level4_sum_im;
  logic [42:0] level4_carry_im;
  logic        negate_ii;
  logic        negate_ir;

  assign negate_ii = !conjugate_1;
  assign negate_ir = conjugate_1;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      add_re[k] = 43'(piece_rr[k]) <<< (8 * k);
      subtract_re[k] = (43'(piece_ii[k]) <<< (8 * k)) ^ {43{negate_ii}};
      add_im[k] = 43'(piece_ri[k]) <<< (8 * k);
      subtract_im[k] = (43'(piece_ir[k]) <<< (8 * k)) ^ {43{negate_ir}};
    end
  end

  assign level1_sum_re = sum_row(add_re[0], add_re[1], add_re[2]);
  assign level1_carry_re = carry_row(add_re[0][41:0], add_re[1][41:0], add_re[2][41:0], negate_ii);
  assign level2_sum_re = sum_row(subtract_re[0], subtract_re[1], subtract_re[2]);
  assign level2_carry_re = carry_row(subtract_re[0][41:0], subtract_re[1][41:0], subtract_re[2][41:0], negate_ii);
  assign level3_sum_re = sum_row(level1_sum_re, level1_carry_re, level2_sum_re);
  assign level3_carry_re = carry_row(level1_sum_re[41:0], level1_carry_re[41:0], level2_sum_re[41:0], negate_ii);
  assign level4_sum_re = sum_row(level3_sum_re, level3_carry_re, level2_carry_re);
  assign level4_carry_re = carry_row(level3_sum_re[41:0], level3_carry_re[41:0], level2_carry_re[41:0], 1'b0);

  assign level1_sum_im = sum_row(add_im[0], add_im[1], add_im[2]);
  assign level1_carry_im = carry_row(add_im[0][41:0], add_im[1][41:0], add_im[2][41:0], negate_ir);
  assign level2_sum_im = sum_row(subtract_im[0], subtract_im[1], subtract_im[2]);
  assign level2_carry_im = carry_row(subtract_im[0][41:0], subtract_im[1][41:0], subtract_im[2][41:0], negate_ir);
  assign level3_sum_im = sum_row(level1_sum_im, level1_carry_im, level2_sum_im);
  assign level3_carry_im = carry_row(level1_sum_im[41:0], level1_carry_im[41:0], level2_sum_im[41:0], negate_ir);
  assign level4_sum_im = sum_row(level3_sum_im, level3_carry_im, level2_carry_im);
  assign level4_carry_im = carry_row(level3_sum_im[41:0], level3_carry_im[41:0], level2_carry_im[41:0], 1'b0);

  logic [42:0] rows_sum_re;
  logic [42:0] rows_carry_re;
  logic [42:0] rows_sum_im;
  logic [42:0] rows_carry_im;

  always_ff @(posedge clk) begin
    rows_sum_re <= level4_sum_re;
    rows_carry_re <= level4_carry_re;
    rows_sum_im <= level4_sum_im;
    rows_carry_im <= level4_carry_im;
  end

  // Low half

  logic [22:0] low_re;
  logic [22:0] low_im;
  logic [20:0] high_sum_re;
  logic [20:0] high_carry_re;
  logic [20:0] high_sum_im;
  logic [20:0] high_carry_im;

  always_ff @(posedge clk) begin
    low_re <= 23'(rows_sum_re[21:0]) + 23'(rows_carry_re[21:0]);
    low_im <= 23'(rows_sum_im[21:0]) + 23'(rows_carry_im[21:0]);
    high_sum_re <= rows_sum_re[42:22];
    high_carry_re <= rows_carry_re[42:22];
    high_sum_im <= rows_sum_im[42:22];
    high_carry_im <= rows_carry_im[42:22];
  end

  // High half

  always_ff @(posedge clk) begin
    product_re <= {high_sum_re + high_carry_re + 21'(low_re[22]), low_re[21:0]};
    product_im <= {high_sum_im + high_carry_im + 21'(low_im[22]), low_im[21:0]};
  end

endmodule
