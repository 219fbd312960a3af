module dsc_lane (
  input clk,
  input scan_en,
  input stall_next,
  input [dsc_fp_pkg::LANE_BUNDLE_WIDTH-1:0] in_bundle,
  output logic survive
);

  localparam int ADD_WIDTH = dsc_fp_pkg::ADD_PARTIAL_WIDTH;
  localparam int MUL_WIDTH = dsc_fp_pkg::MUL_PARTIAL_WIDTH;

  // stall clone
  logic stall;

  always_ff @(posedge clk) begin
    stall <= stall_next;
  end

  // bundle fields
  logic bundle_valid;
  logic [1:0] bundle_mode;
  logic [10:0] bundle_minimum;
  logic [10:0] bundle_maximum;
  logic [1:0][1:0][ADD_WIDTH-1:0] bundle_s;
  logic [1:0][1:0][18:0] bundle_v;
  logic [1:0][1:0][18:0] bundle_d;

  assign bundle_valid = in_bundle[dsc_fp_pkg::BUNDLE_VALID];
  assign bundle_mode = in_bundle[dsc_fp_pkg::BUNDLE_MODE +: 2];
  assign bundle_minimum = in_bundle[dsc_fp_pkg::BUNDLE_MINIMUM +: 11];
  assign bundle_maximum = in_bundle[dsc_fp_pkg::BUNDLE_MAXIMUM +: 11];
  assign bundle_s = {in_bundle[dsc_fp_pkg::BUNDLE_SY +: 2 * ADD_WIDTH], in_bundle[dsc_fp_pkg::BUNDLE_SX +: 2 * ADD_WIDTH]};
  assign bundle_v = {in_bundle[dsc_fp_pkg::BUNDLE_VY +: 38], in_bundle[dsc_fp_pkg::BUNDLE_VX +: 38]};
  assign bundle_d = {in_bundle[dsc_fp_pkg::BUNDLE_DY +: 38], in_bundle[dsc_fp_pkg::BUNDLE_DX +: 38]};

  // cycle 4: S rounded, displacement range H
  logic [1:0][1:0][18:0] s_value;
  logic [1:0][18:0] h_value;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_s
    for (genvar bound = 0; bound < 2; bound++) begin : g_bound
      dsc_fp_add_round u_round (
        .partial(bundle_s[axis][bound]),
        .round_up(1'(bound)),
        .sum(s_value[axis][bound])
      );
    end
  end

  dsc_fp_unorm u_h_lower (
    .code(bundle_minimum),
    .round_up(1'b0),
    .value(h_value[0])
  );

  dsc_fp_unorm u_h_upper (
    .code(bundle_maximum),
    .round_up(1'b1),
    .value(h_value[1])
  );

  // valid bits, clocked whenever the lane is not stalled
  logic valid_clk;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;

  dsc_clock_gate u_valid_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    stage5_valid <= bundle_valid;
    stage6_valid <= stage5_valid;
    stage7_valid <= stage6_valid;
    stage8_valid <= stage7_valid;
  end

  logic stage5_clk;
  logic [1:0] stage5_mode;
  logic [1:0][1:0][18:0] stage5_s;
  logic [1:0][1:0][18:0] stage5_v;
  logic [1:0][1:0][18:0] stage5_d;
  logic [1:0][16:0] stage5_h;

  dsc_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(!stall && bundle_valid),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_mode <= bundle_mode;
    stage5_s <= s_value;
    stage5_v <= bundle_v;
    stage5_d <= bundle_d;
    // H lies in [0, 1], so its sign and top exponent bit are always zero and are not registered
    stage5_h <= {h_value[1][16:0], h_value[0][16:0]};
  end

  // cycle 5: B = S + V front half, D = DX * H product
  logic [1:0][1:0][ADD_WIDTH-1:0] b_partial;
  logic [1:0][1:0][MUL_WIDTH-1:0] d_partial;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_b
    for (genvar bound = 0; bound < 2; bound++) begin : g_bound
      logic [18:0] h_endpoint;
      logic [16:0] h_chosen;

      dsc_fp_add_align u_align (
        .a(stage5_s[axis][bound]),
        .b(stage5_v[axis][bound]),
        .partial(b_partial[axis][bound])
      );

      // H is not negative, so a negative bound of DX takes the other end of H
      assign h_chosen = dsc_fp_pkg::is_negative(stage5_d[axis][bound]) ? stage5_h[1 - bound] : stage5_h[bound];
      assign h_endpoint = {2'b00, h_chosen};

      dsc_fp_mul_product u_product (
        .a(stage5_d[axis][bound]),
        .b(h_endpoint),
        .partial(d_partial[axis][bound])
      );
    end
  end

  logic stage6_clk;
  logic [1:0] stage6_mode;
  logic [1:0][1:0][ADD_WIDTH-1:0] stage6_b;
  logic [1:0][1:0][MUL_WIDTH-1:0] stage6_d;

  dsc_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(!stall && stage5_valid),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_mode <= stage5_mode;
    stage6_b <= b_partial;
    stage6_d <= d_partial;
  end

  // cycle 6: B and D rounded
  logic [1:0][1:0][18:0] b_value;
  logic [1:0][1:0][18:0] d_value;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_round
    for (genvar bound = 0; bound < 2; bound++) begin : g_bound
      dsc_fp_add_round u_b_round (
        .partial(stage6_b[axis][bound]),
        .round_up(1'(bound)),
        .sum(b_value[axis][bound])
      );

      dsc_fp_mul_round u_d_round (
        .partial(stage6_d[axis][bound]),
        .round_up(1'(bound)),
        .product(d_value[axis][bound])
      );
    end
  end

  logic stage7_clk;
  logic [1:0] stage7_mode;
  logic [1:0][1:0][18:0] stage7_b;
  logic [1:0][1:0][18:0] stage7_d;

  dsc_clock_gate u_stage7_gate (
    .clk(clk),
    .enable(!stall && stage6_valid),
    .test_enable(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_mode <= stage6_mode;
    stage7_b <= b_value;
    stage7_d <= d_value;
  end

  // cycle 7: X = B + D front half
  logic [1:0][1:0][ADD_WIDTH-1:0] x_partial;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_x
    for (genvar bound = 0; bound < 2; bound++) begin : g_bound
      dsc_fp_add_align u_align (
        .a(stage7_b[axis][bound]),
        .b(stage7_d[axis][bound]),
        .partial(x_partial[axis][bound])
      );
    end
  end

  logic stage8_clk;
  logic [1:0] stage8_mode;
  logic [1:0][1:0][ADD_WIDTH-1:0] stage8_x;

  dsc_clock_gate u_stage8_gate (
    .clk(clk),
    .enable(!stall && stage7_valid),
    .test_enable(scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_mode <= stage7_mode;
    stage8_x <= x_partial;
  end

  // cycle 8: X rounded, zero test
  logic [1:0][1:0][18:0] x_value;
  logic [1:0] excluded;
  logic pass;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_test
    for (genvar bound = 0; bound < 2; bound++) begin : g_bound
      dsc_fp_add_round u_round (
        .partial(stage8_x[axis][bound]),
        .round_up(1'(bound)),
        .sum(x_value[axis][bound])
      );
    end

    assign excluded[axis] = dsc_fp_pkg::less_than(dsc_fp_pkg::FP_ZERO, x_value[axis][0]) ||
      dsc_fp_pkg::less_than(x_value[axis][1], dsc_fp_pkg::FP_ZERO);
  end

  always_comb begin
    case (stage8_mode)
      dsc_pkg::MODE_ACCEPT_ALL: pass = 1'b1;
      dsc_pkg::MODE_REJECT_ALL: pass = 1'b0;
      default: pass = excluded == 2'b00;
    endcase
  end

  logic stage9_clk;

  dsc_clock_gate u_stage9_gate (
    .clk(clk),
    .enable(!stall && stage8_valid),
    .test_enable(scan_en),
    .gated_clk(stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    survive <= pass;
  end

  // stage registers hold through a stalled cycle
  valid_frozen: assert property (@(posedge clk) stall |=>
    {stage5_valid, stage6_valid, stage7_valid, stage8_valid} ===
    $past({stage5_valid, stage6_valid, stage7_valid, stage8_valid}));

  stage5_frozen: assert property (@(posedge clk) stall |=>
    stage5_mode === $past(stage5_mode) && stage5_s === $past(stage5_s) && stage5_v === $past(stage5_v) &&
    stage5_d === $past(stage5_d) && stage5_h === $past(stage5_h));

  stage6_frozen: assert property (@(posedge clk) stall |=>
    stage6_mode === $past(stage6_mode) && stage6_b === $past(stage6_b) && stage6_d === $past(stage6_d));

  stage7_frozen: assert property (@(posedge clk) stall |=>
    stage7_mode === $past(stage7_mode) && stage7_b === $past(stage7_b) && stage7_d === $past(stage7_d));

  stage8_frozen: assert property (@(posedge clk) stall |=>
    stage8_mode === $past(stage8_mode) && stage8_x === $past(stage8_x));

  survive_frozen: assert property (@(posedge clk) stall |=> survive === $past(survive));

endmodule
