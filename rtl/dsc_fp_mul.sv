module dsc_fp_mul (
  input [18:0] a,
  input [18:0] b,
  output [18:0] lower,
  output [18:0] upper
);

  logic [dsc_fp_pkg::MUL_PARTIAL_WIDTH-1:0] partial;

  dsc_fp_mul_product u_product (
    .a(a),
    .b(b),
    .partial(partial)
  );

  dsc_fp_mul_round u_round_down (
    .partial(partial),
    .round_up(1'b0),
    .product(lower)
  );

  dsc_fp_mul_round u_round_up (
    .partial(partial),
    .round_up(1'b1),
    .product(upper)
  );

endmodule
