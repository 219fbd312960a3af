module dsc_ray_divider (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [2:0]  in_index,
  input  logic        in_skip,
  input  logic [18:0] in_dividend,
  input  logic [18:0] in_divisor,
  input  logic        in_round_up,

  output logic        out_valid,
  output logic [2:0]  out_index,
  output logic [18:0] out_quotient
);

  localparam int STEPS = 5;

  typedef enum logic [1:0] {
    CLASS_NORMAL,
    CLASS_ZERO,
    CLASS_INFINITE,
    CLASS_NAN
  } result_class_t;

  // valid bits of the operand stage, the setup stage and the radix-4 steps
  logic [STEPS+1:0] valid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[STEPS:0], in_valid};
  end

  // operand stage
  logic operand_clk;
  logic [2:0] operand_index;
  logic operand_skip;
  logic [18:0] dividend;
  logic [18:0] divisor;
  logic operand_round_up;

  dsc_clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_index <= in_index;
    operand_skip <= in_skip;
    dividend <= in_dividend;
    divisor <= in_divisor;
    operand_round_up <= in_round_up;
  end

  // operand classes
  result_class_t setup_class;

  always_comb begin
    if (operand_skip)
      setup_class = CLASS_ZERO;
    else if (dsc_fp_pkg::is_nan(dividend) || dsc_fp_pkg::is_nan(divisor))
      setup_class = CLASS_NAN;
    else if (dsc_fp_pkg::is_nonfinite(dividend))
      setup_class = dsc_fp_pkg::is_nonfinite(divisor) ? CLASS_NAN : CLASS_INFINITE;
    else if (dsc_fp_pkg::is_nonfinite(divisor))
      setup_class = CLASS_ZERO;
    else if (dsc_fp_pkg::is_zero(divisor))
      setup_class = dsc_fp_pkg::is_zero(dividend) ? CLASS_NAN : CLASS_INFINITE;
    else if (dsc_fp_pkg::is_zero(dividend))
      setup_class = CLASS_ZERO;
    else
      setup_class = CLASS_NORMAL;
  end

  // the dividend significand is doubled when it is below the divisor's, so the quotient lies in [1, 2)
  // and its leading bit is always 1
  logic [10:0] dividend_significand;
  logic [10:0] divisor_significand;
  logic dividend_below;
  logic [11:0] dividend_aligned;

  assign dividend_significand = {1'b1, dividend[9:0]};
  assign divisor_significand = {1'b1, divisor[9:0]};
  assign dividend_below = dividend_significand < divisor_significand;
  assign dividend_aligned = dividend_below ? {dividend_significand, 1'b0} : {1'b0, dividend_significand};

  typedef struct packed {
    logic [2:0] index;
    result_class_t result_class;
    logic sign;
    logic away;
    logic signed [9:0] exponent;
  } tag_t;

  tag_t setup_tag;

  assign setup_tag.index = operand_index;
  assign setup_tag.result_class = setup_class;
  assign setup_tag.sign = dividend[18] ^ divisor[18];
  assign setup_tag.away = operand_round_up ^ setup_tag.sign;
  assign setup_tag.exponent = $signed({2'b00, dividend[17:10]}) - $signed({2'b00, divisor[17:10]}) + 10'sd127
                              - $signed({9'd0, dividend_below});

  // one radix-4 digit, the largest multiple of the divisor that fits four times the remainder
  function automatic logic [12:0] radix4_step(input logic [10:0] remainder, input logic [10:0] divisor_value,
                                              input logic [12:0] divisor_triple);
    logic [12:0] shifted;
    logic [13:0] minus_one;
    logic [13:0] minus_two;
    logic [13:0] minus_three;

    shifted = {remainder, 2'b00};
    minus_one = {1'b0, shifted} - {3'b000, divisor_value};
    minus_two = {1'b0, shifted} - {2'b00, divisor_value, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, divisor_triple};
    if (!minus_three[13])
      return {2'd3, minus_three[10:0]};
    else if (!minus_two[13])
      return {2'd2, minus_two[10:0]};
    else if (!minus_one[13])
      return {2'd1, minus_one[10:0]};
    else
      return {2'd0, shifted[10:0]};
  endfunction

  // stage clocks
  logic [STEPS:0] stage_clk;

  for (genvar s = 0; s <= STEPS; s++) begin : g_gate
    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // setup stage: first remainder, divisor and its triple
  tag_t tag_0;
  logic [10:0] remainder_0;
  logic [10:0] divisor_0;
  logic [12:0] triple_0;

  always_ff @(posedge stage_clk[0]) begin
    tag_0 <= setup_tag;
    remainder_0 <= 11'(dividend_aligned - {1'b0, divisor_significand});
    divisor_0 <= divisor_significand;
    triple_0 <= {2'b00, divisor_significand} + {1'b0, divisor_significand, 1'b0};
  end

  // radix-4 steps
  tag_t tag_1;
  logic [10:0] remainder_1;
  logic [10:0] divisor_1;
  logic [12:0] triple_1;
  logic [1:0] quotient_1;

  always_ff @(posedge stage_clk[1]) begin
    tag_1 <= tag_0;
    {quotient_1, remainder_1} <= radix4_step(remainder_0, divisor_0, triple_0);
    divisor_1 <= divisor_0;
    triple_1 <= triple_0;
  end

  tag_t tag_2;
  logic [10:0] remainder_2;
  logic [10:0] divisor_2;
  logic [12:0] triple_2;
  logic [3:0] quotient_2;

  always_ff @(posedge stage_clk[2]) begin
    tag_2 <= tag_1;
    {quotient_2, remainder_2} <= {quotient_1, radix4_step(remainder_1, divisor_1, triple_1)};
    divisor_2 <= divisor_1;
    triple_2 <= triple_1;
  end

  tag_t tag_3;
  logic [10:0] remainder_3;
  logic [10:0] divisor_3;
  logic [12:0] triple_3;
  logic [5:0] quotient_3;

  always_ff @(posedge stage_clk[3]) begin
    tag_3 <= tag_2;
    {quotient_3, remainder_3} <= {quotient_2, radix4_step(remainder_2, divisor_2, triple_2)};
    divisor_3 <= divisor_2;
    triple_3 <= triple_2;
  end

  tag_t tag_4;
  logic [10:0] remainder_4;
  logic [10:0] divisor_4;
  logic [12:0] triple_4;
  logic [7:0] quotient_4;

  always_ff @(posedge stage_clk[4]) begin
    tag_4 <= tag_3;
    {quotient_4, remainder_4} <= {quotient_3, radix4_step(remainder_3, divisor_3, triple_3)};
    divisor_4 <= divisor_3;
    triple_4 <= triple_3;
  end

  tag_t last;
  logic [10:0] remainder_5;
  logic [9:0] quotient_5;

  always_ff @(posedge stage_clk[5]) begin
    last <= tag_4;
    {quotient_5, remainder_5} <= {quotient_4, radix4_step(remainder_4, divisor_4, triple_4)};
  end

  // directed rounding and range
  logic inexact;
  logic carry;
  logic [9:0] fraction;
  logic signed [9:0] final_exponent;

  assign inexact = remainder_5 != 11'd0;
  assign {carry, fraction} = {1'b0, quotient_5} + {10'd0, last.away && inexact};
  assign final_exponent = last.exponent + $signed({9'd0, carry});

  always_comb begin
    case (last.result_class)
      CLASS_ZERO:
        out_quotient = dsc_fp_pkg::FP_ZERO;
      CLASS_INFINITE:
        out_quotient = {last.sign, dsc_fp_pkg::FP_INFINITY[17:0]};
      CLASS_NAN:
        out_quotient = dsc_fp_pkg::FP_NAN;
      default: begin
        if (last.exponent <= 10'sd0)
          out_quotient = last.away ? {last.sign, dsc_fp_pkg::FP_MIN_NORMAL[17:0]} : dsc_fp_pkg::FP_ZERO;
        else if (final_exponent >= 10'sd255)
          out_quotient = last.away ? {last.sign, dsc_fp_pkg::FP_INFINITY[17:0]} : {last.sign, dsc_fp_pkg::FP_MAX[17:0]};
        else
          out_quotient = {last.sign, final_exponent[7:0], fraction};
      end
    endcase
  end

  assign out_valid = valid[STEPS+1];
  assign out_index = last.index;

endmodule
