module dsc_fp_add_round (
  input [dsc_fp_pkg::ADD_PARTIAL_WIDTH-1:0] partial,
  input round_up,
  output logic [18:0] sum
);

  logic nan;
  logic infinite;
  logic sign;
  logic [7:0] exponent;
  logic [14:0] magnitude;

  assign nan = partial[25];
  assign infinite = partial[24];
  assign sign = partial[23];
  assign exponent = partial[22:15];
  assign magnitude = partial[14:0];

  // normalize
  logic [3:0] count;
  logic [13:0] normalized;
  logic signed [9:0] scale;

  assign count = dsc_fp_pkg::leading_zeros(magnitude);
  assign normalized = 14'(magnitude << count);
  assign scale = $signed({2'b00, exponent}) + 10'sd1 - $signed({6'd0, count});

  // directed rounding
  logic away;
  logic inexact;
  logic [9:0] fraction;
  logic carry;
  logic signed [9:0] final_scale;

  assign away = round_up ^ sign;
  assign inexact = |normalized[3:0];
  assign {carry, fraction} = {1'b0, normalized[13:4]} + {10'd0, away && inexact};
  assign final_scale = scale + $signed({9'd0, carry});

  always_comb begin
    if (nan)
      sum = dsc_fp_pkg::FP_NAN;
    else if (infinite)
      sum = {sign, dsc_fp_pkg::FP_INFINITY[17:0]};
    else if (magnitude == 15'd0)
      sum = dsc_fp_pkg::FP_ZERO;
    else if (scale <= 10'sd0)
      sum = away ? {sign, dsc_fp_pkg::FP_MIN_NORMAL[17:0]} : dsc_fp_pkg::FP_ZERO;
    else if (final_scale >= 10'sd255)
      sum = away ? {sign, dsc_fp_pkg::FP_INFINITY[17:0]} : {sign, dsc_fp_pkg::FP_MAX[17:0]};
    else
      sum = {sign, final_scale[7:0], fraction};
  end

endmodule
