module dsc_fp_convert (
  input [31:0] value,
  output logic [18:0] lower,
  output logic [18:0] upper,
  output special
);

  logic sign;
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic inexact;
  logic [18:0] truncated;
  logic [18:0] bumped;
  logic [18:0] nonfinite;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign special = exponent == 8'hff;

  // a NaN whose payload sits only in the dropped bits must stay a NaN
  assign nonfinite = {sign, 8'hff, fraction[22:13] | {9'd0, |fraction[12:0]}};

  assign inexact = |fraction[12:0];
  assign truncated = {sign, exponent, fraction[22:13]};

  // one ulp away from zero; the carry can reach the exponent and give infinity
  assign bumped = {sign, {exponent, fraction[22:13]} + 18'd1};

  always_comb begin
    if (special) begin
      lower = nonfinite;
      upper = nonfinite;
    end else if (exponent == 8'd0) begin
      if (fraction == 23'd0) begin
        lower = dsc_fp_pkg::FP_ZERO;
        upper = dsc_fp_pkg::FP_ZERO;
      end else if (sign) begin
        lower = {1'b1, dsc_fp_pkg::FP_MIN_NORMAL[17:0]};
        upper = dsc_fp_pkg::FP_ZERO;
      end else begin
        lower = dsc_fp_pkg::FP_ZERO;
        upper = dsc_fp_pkg::FP_MIN_NORMAL;
      end
    end else if (sign) begin
      lower = inexact ? bumped : truncated;
      upper = truncated;
    end else begin
      lower = truncated;
      upper = inexact ? bumped : truncated;
    end
  end

endmodule
