module dsc_fp_mul_product (
  input [18:0] a,
  input [18:0] b,
  output [dsc_fp_pkg::MUL_PARTIAL_WIDTH-1:0] partial
);

  logic nan;
  logic zero;
  logic infinite;
  logic [10:0] a_significand;
  logic [10:0] b_significand;
  logic [21:0] product;
  logic signed [9:0] exponent;

  // zero times infinity is zero
  assign nan = dsc_fp_pkg::is_nan(a) || dsc_fp_pkg::is_nan(b);
  assign zero = dsc_fp_pkg::is_zero(a) || dsc_fp_pkg::is_zero(b);
  assign infinite = dsc_fp_pkg::is_infinite(a) || dsc_fp_pkg::is_infinite(b);

  assign a_significand = {1'b1, a[9:0]};
  assign b_significand = {1'b1, b[9:0]};
  assign product = a_significand * b_significand;
  assign exponent = $signed({2'b00, a[17:10]}) + $signed({2'b00, b[17:10]}) - 10'sd127;

  assign partial = {nan, infinite, zero, a[18] ^ b[18], exponent, product};

endmodule
