module dsc_fp_add_align (
  input [18:0] a,
  input [18:0] b,
  output [dsc_fp_pkg::ADD_PARTIAL_WIDTH-1:0] partial
);

  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic nan;
  logic infinite;
  logic subtract;

  assign a_zero = dsc_fp_pkg::is_zero(a);
  assign b_zero = dsc_fp_pkg::is_zero(b);
  assign a_infinite = dsc_fp_pkg::is_infinite(a);
  assign b_infinite = dsc_fp_pkg::is_infinite(b);
  assign subtract = a[18] ^ b[18];
  assign nan = dsc_fp_pkg::is_nan(a) || dsc_fp_pkg::is_nan(b) || (a_infinite && b_infinite && subtract);
  assign infinite = a_infinite || b_infinite;

  // order by magnitude
  logic [10:0] a_significand;
  logic [10:0] b_significand;
  logic swap;
  logic larger_sign;
  logic [7:0] larger_exponent;
  logic [10:0] larger_significand;
  logic [10:0] smaller_significand;

  assign a_significand = {!a_zero, a_zero ? 10'd0 : a[9:0]};
  assign b_significand = {!b_zero, b_zero ? 10'd0 : b[9:0]};
  assign swap = {b[17:10], b_significand[9:0]} > {a[17:10], a_significand[9:0]};
  assign larger_sign = swap ? b[18] : a[18];
  assign larger_exponent = swap ? b[17:10] : a[17:10];
  assign larger_significand = swap ? b_significand : a_significand;
  assign smaller_significand = swap ? a_significand : b_significand;

  // both differences are formed ahead of the swap to keep the compare off the shift path
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;
  logic [3:0] shift;

  assign a_minus_b = a[17:10] - b[17:10];
  assign b_minus_a = b[17:10] - a[17:10];
  assign difference = swap ? b_minus_a : a_minus_b;
  assign shift = difference > 8'd15 ? 4'd15 : difference[3:0];

  // align with guard, round and sticky
  logic [25:0] shifted;
  logic [13:0] aligned;
  logic [13:0] extended;
  logic [14:0] magnitude;

  assign shifted = {smaller_significand, 15'd0} >> shift;
  assign aligned = {shifted[25:13], |shifted[12:0]};
  assign extended = {larger_significand, 3'd0};
  assign magnitude = subtract ? {1'b0, extended} - {1'b0, aligned} : {1'b0, extended} + {1'b0, aligned};

  assign partial = {nan, infinite, larger_sign, larger_exponent, magnitude};

endmodule
