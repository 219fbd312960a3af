module dsc_fp_add (
  input [18:0] a,
  input [18:0] b,
  input round_up,
  output [18:0] sum
);

  logic [dsc_fp_pkg::ADD_PARTIAL_WIDTH-1:0] partial;

  dsc_fp_add_align u_align (
    .a(a),
    .b(b),
    .partial(partial)
  );

  dsc_fp_add_round u_round (
    .partial(partial),
    .round_up(round_up),
    .sum(sum)
  );

endmodule
