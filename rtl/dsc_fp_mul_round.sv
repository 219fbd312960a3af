module dsc_fp_mul_round (
  input [dsc_fp_pkg::MUL_PARTIAL_WIDTH-1:0] partial,
  input round_up,
  output logic [18:0] product
);

  logic nan;
  logic infinite;
  logic zero;
  logic sign;
  logic signed [9:0] exponent;
  logic [21:0] magnitude;

  assign nan = partial[35];
  assign infinite = partial[34];
  assign zero = partial[33];
  assign sign = partial[32];
  assign exponent = partial[31:22];
  assign magnitude = partial[21:0];

  // normalize by one place
  logic top;
  logic [9:0] truncated;
  logic inexact;
  logic signed [9:0] scale;

  assign top = magnitude[21];
  assign truncated = top ? magnitude[20:11] : magnitude[19:10];
  assign inexact = top ? |magnitude[10:0] : |magnitude[9:0];
  assign scale = exponent + $signed({9'd0, top});

  // directed rounding
  logic away;
  logic [9:0] fraction;
  logic carry;
  logic signed [9:0] final_scale;

  assign away = round_up ^ sign;
  assign {carry, fraction} = {1'b0, truncated} + {10'd0, away && inexact};
  assign final_scale = scale + $signed({9'd0, carry});

  always_comb begin
    if (nan)
      product = dsc_fp_pkg::FP_NAN;
    else if (zero)
      product = dsc_fp_pkg::FP_ZERO;
    else if (infinite)
      product = {sign, dsc_fp_pkg::FP_INFINITY[17:0]};
    else if (scale <= 10'sd0)
      product = away ? {sign, dsc_fp_pkg::FP_MIN_NORMAL[17:0]} : dsc_fp_pkg::FP_ZERO;
    else if (final_scale >= 10'sd255)
      product = away ? {sign, dsc_fp_pkg::FP_INFINITY[17:0]} : {sign, dsc_fp_pkg::FP_MAX[17:0]};
    else
      product = {sign, final_scale[7:0], fraction};
  end

endmodule
