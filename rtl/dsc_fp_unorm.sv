module dsc_fp_unorm (
  input [10:0] code,
  input round_up,
  output logic [18:0] value
);

  logic [3:0] top;
  logic [9:0] rotated;
  logic [9:0] fraction;

  always_comb begin
    top = 4'd0;
    for (int i = 1; i < 11; i++) begin
      if (code[i])
        top = 4'(i);
    end
  end

  // code / 2047 repeats the code bits with period 11, so the significand is the code rotated left until its
  // leading one is on top, and the quotient is never exact
  assign rotated = 10'(({code, code} << (4'd10 - top)) >> 11);
  assign fraction = rotated + {9'd0, round_up};

  always_comb begin
    if (code == 11'd0)
      value = dsc_fp_pkg::FP_ZERO;
    else if (code == 11'h7ff)
      value = dsc_fp_pkg::FP_ONE;
    else
      value = {1'b0, 8'd116 + {4'd0, top}, fraction};
  end

endmodule
