module dsc_fp_mul_small_product (
  input [18:0] a,
  input [4:0] factor,
  input [2:0] shift,
  output [dsc_fp_pkg::MUL_PARTIAL_WIDTH-1:0] partial
);

  logic nan;
  logic zero;
  logic infinite;

  assign nan = dsc_fp_pkg::is_nan(a);
  assign zero = dsc_fp_pkg::is_zero(a) || factor == 5'd0;
  assign infinite = dsc_fp_pkg::is_infinite(a);

  // factor scaled to 1.xxx, its leading one moves into the exponent
  logic [2:0] top;
  logic [3:0] factor_normalized;

  always_comb begin
    casez (factor)
      5'b1????: top = 3'd4;
      5'b01???: top = 3'd3;
      5'b001??: top = 3'd2;
      5'b0001?: top = 3'd1;
      default: top = 3'd0;
    endcase
  end

  assign factor_normalized = 4'((factor << (3'd4 - top)) >> 1);

  logic [14:0] product;
  logic signed [9:0] exponent;

  assign product = {1'b1, a[9:0]} * factor_normalized;
  assign exponent = $signed({2'b00, a[17:10]}) + $signed({7'd0, top}) - $signed({7'd0, shift});

  assign partial = {nan, infinite, zero, a[18], exponent, product, 7'd0};

endmodule
