// Three-stage complex multiplier, one product per cycle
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

  // Each real product a * b is split as a * b_high * 2^12 + a * b_low, with the
  // low half taken as unsigned, so one stage holds only 18x12 partial products.
  logic signed [30:0] low_rr;
  logic signed [30:0] low_ii;
  logic signed [30:0] low_ri;
  logic signed [30:0] low_ir;
  logic signed [29:0] high_rr;
  logic signed [29:0] high_ii;
  logic signed [29:0] high_ri;
  logic signed [29:0] high_ir;
  logic               conjugate_1;

  logic signed [41:0] real_rr;
  logic signed [41:0] real_ii;
  logic signed [41:0] real_ri;
  logic signed [41:0] real_ir;
  logic               conjugate_2;

  // partial products
  always_ff @(posedge clk) begin
    low_rr <= a_re * $signed({1'b0, b_re[11:0]});
    low_ii <= a_im * $signed({1'b0, b_im[11:0]});
    low_ri <= a_re * $signed({1'b0, b_im[11:0]});
    low_ir <= a_im * $signed({1'b0, b_re[11:0]});
    high_rr <= a_re * $signed(b_re[23:12]);
    high_ii <= a_im * $signed(b_im[23:12]);
    high_ri <= a_re * $signed(b_im[23:12]);
    high_ir <= a_im * $signed(b_re[23:12]);
    conjugate_1 <= conjugate;
  end

  // real products
  always_ff @(posedge clk) begin
    real_rr <= (42'(high_rr) <<< 12) + 42'(low_rr);
    real_ii <= (42'(high_ii) <<< 12) + 42'(low_ii);
    real_ri <= (42'(high_ri) <<< 12) + 42'(low_ri);
    real_ir <= (42'(high_ir) <<< 12) + 42'(low_ir);
    conjugate_2 <= conjugate_1;
  end

  // complex sum, conj(a) * b when conjugate is set
  always_ff @(posedge clk) begin
    if (conjugate_2) begin
      product_re <= 43'(real_rr) + 43'(real_ii);
      product_im <= 43'(real_ri) - 43'(real_ir);
    end else begin
      product_re <= 43'(real_rr) - 43'(real_ii);
      product_im <= 43'(real_ri) + 43'(real_ir);
    end
  end

endmodule
