module dsc_parent #(
  parameter LANES = 2
) (
  input clk,
  input scan_en,
  input stall,
  input in_valid,
  input in_phase,
  input [1:0] in_level,
  input [2:0] in_cell_i,
  input [2:0] in_cell_j,
  input in_inverted,
  input [1:0] in_mode,
  input [87:0] in_word,
  input [37:0] in_p0x,
  input [37:0] in_p0y,
  input [37:0] in_e1x,
  input [37:0] in_e1y,
  input [37:0] in_e2x,
  input [37:0] in_e2y,
  input [37:0] in_dx,
  input [37:0] in_dy,
  output [LANES*dsc_fp_pkg::LANE_BUNDLE_WIDTH-1:0] lane_bundle
);

  localparam int ADD_WIDTH = dsc_fp_pkg::ADD_PARTIAL_WIDTH;
  localparam int MUL_WIDTH = dsc_fp_pkg::MUL_PARTIAL_WIDTH;
  localparam int BUNDLE_WIDTH = dsc_fp_pkg::LANE_BUNDLE_WIDTH;

  // the low product bits of a small product are always zero and are not registered
  localparam int PRODUCT_LOW = 7;

  // box corners of the child cells
  logic [2:0] child_level;
  logic [1:0][4:0] u_corner;
  logic [1:0][4:0] v_corner;

  assign child_level = {1'b0, in_level} + 3'd1;
  assign u_corner[0] = {1'b0, in_cell_i, 1'b0};
  assign u_corner[1] = {1'b0, in_cell_i, 1'b1};
  assign v_corner[0] = {1'b0, in_cell_j, 1'b0};
  assign v_corner[1] = {1'b0, in_cell_j, 1'b1};

  // children served by each lane and the corner offsets of their cells
  logic [LANES-1:0][21:0] child_range;
  logic [LANES-1:0] child_i_odd;
  logic [LANES-1:0] child_j_odd;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_child
    logic [1:0] child;

    if (LANES == 4) begin : g_direct
      assign child = 2'(lane);
    end else begin : g_phase
      assign child = {in_phase, 1'(lane)};
    end

    assign child_range[lane] = in_word[22 * child +: 22];
    assign child_i_odd[lane] = in_inverted ^ (child == 2'd2);
    assign child_j_odd[lane] = in_inverted ^ (child == 2'd3);
  end

  // cycle 1: U = [u0, u1] * E1 and V = [v0, v1] * E2, products
  logic [1:0][37:0] edge_u;
  logic [1:0][37:0] edge_v;
  logic [1:0][1:0][1:0][MUL_WIDTH-1:0] u_product;
  logic [1:0][1:0][1:0][MUL_WIDTH-1:0] v_product;

  assign edge_u = {in_e1y, in_e1x};
  assign edge_v = {in_e2y, in_e2x};

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_product
    for (genvar k = 0; k < 2; k++) begin : g_cell
      logic [18:0] u_lower;
      logic [18:0] u_upper;
      logic [18:0] v_lower;
      logic [18:0] v_upper;
      logic [4:0] u_lower_factor;
      logic [4:0] u_upper_factor;
      logic [4:0] v_lower_factor;
      logic [4:0] v_upper_factor;

      assign u_lower = edge_u[axis][18:0];
      assign u_upper = edge_u[axis][37:19];
      assign v_lower = edge_v[axis][18:0];
      assign v_upper = edge_v[axis][37:19];

      // far corner for a negative bound, near corner otherwise
      assign u_lower_factor = u_corner[k] + {4'd0, dsc_fp_pkg::is_negative(u_lower)};
      assign u_upper_factor = u_corner[k] + {4'd0, !dsc_fp_pkg::is_negative(u_upper)};
      assign v_lower_factor = v_corner[k] + {4'd0, dsc_fp_pkg::is_negative(v_lower)};
      assign v_upper_factor = v_corner[k] + {4'd0, !dsc_fp_pkg::is_negative(v_upper)};

      dsc_fp_mul_small_product u_u_lower (
        .a(u_lower),
        .factor(u_lower_factor),
        .shift(child_level),
        .partial(u_product[axis][k][0])
      );

      dsc_fp_mul_small_product u_u_upper (
        .a(u_upper),
        .factor(u_upper_factor),
        .shift(child_level),
        .partial(u_product[axis][k][1])
      );

      dsc_fp_mul_small_product u_v_lower (
        .a(v_lower),
        .factor(v_lower_factor),
        .shift(child_level),
        .partial(v_product[axis][k][0])
      );

      dsc_fp_mul_small_product u_v_upper (
        .a(v_upper),
        .factor(v_upper_factor),
        .shift(child_level),
        .partial(v_product[axis][k][1])
      );
    end
  end

  // valid bits, clocked whenever the stage is not stalled
  logic valid_clk;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  dsc_clock_gate u_valid_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
    stage3_valid <= stage2_valid;
  end

  logic stage1_clk;
  logic [1:0] stage1_mode;
  logic [1:0][1:0][1:0][MUL_WIDTH-1:PRODUCT_LOW] stage1_u_product;
  logic [1:0][1:0][1:0][MUL_WIDTH-1:PRODUCT_LOW] stage1_v_product;
  logic [1:0][37:0] stage1_p0;
  logic [1:0][37:0] stage1_d;
  logic [LANES-1:0][21:0] stage1_range;
  logic [LANES-1:0] stage1_i_odd;
  logic [LANES-1:0] stage1_j_odd;

  dsc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(!stall && in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_mode <= in_mode;
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < 2; k++) begin
        for (int bound = 0; bound < 2; bound++) begin
          stage1_u_product[axis][k][bound] <= u_product[axis][k][bound][MUL_WIDTH-1:PRODUCT_LOW];
          stage1_v_product[axis][k][bound] <= v_product[axis][k][bound][MUL_WIDTH-1:PRODUCT_LOW];
        end
      end
    end
    stage1_p0 <= {in_p0y, in_p0x};
    stage1_d <= {in_dy, in_dx};
    stage1_range <= child_range;
    stage1_i_odd <= child_i_odd;
    stage1_j_odd <= child_j_odd;
  end

  // cycle 2: U and V rounded outward
  logic [1:0][1:0][1:0][18:0] u_value;
  logic [1:0][1:0][1:0][18:0] v_value;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_round
    for (genvar k = 0; k < 2; k++) begin : g_cell
      for (genvar bound = 0; bound < 2; bound++) begin : g_bound
        dsc_fp_mul_round u_u_round (
          .partial({stage1_u_product[axis][k][bound], PRODUCT_LOW'(0)}),
          .round_up(1'(bound)),
          .product(u_value[axis][k][bound])
        );

        dsc_fp_mul_round u_v_round (
          .partial({stage1_v_product[axis][k][bound], PRODUCT_LOW'(0)}),
          .round_up(1'(bound)),
          .product(v_value[axis][k][bound])
        );
      end
    end
  end

  logic stage2_clk;
  logic [1:0] stage2_mode;
  logic [1:0][1:0][1:0][18:0] stage2_u;
  logic [1:0][1:0][1:0][18:0] stage2_v;
  logic [1:0][37:0] stage2_p0;
  logic [1:0][37:0] stage2_d;
  logic [LANES-1:0][21:0] stage2_range;
  logic [LANES-1:0] stage2_i_odd;
  logic [LANES-1:0] stage2_j_odd;

  dsc_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(!stall && stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_mode <= stage1_mode;
    stage2_u <= u_value;
    stage2_v <= v_value;
    stage2_p0 <= stage1_p0;
    stage2_d <= stage1_d;
    stage2_range <= stage1_range;
    stage2_i_odd <= stage1_i_odd;
    stage2_j_odd <= stage1_j_odd;
  end

  // cycle 3: S = P0 + U, front half of the add
  logic [1:0][1:0][1:0][ADD_WIDTH-1:0] s_partial;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis_sum
    for (genvar k = 0; k < 2; k++) begin : g_cell
      for (genvar bound = 0; bound < 2; bound++) begin : g_bound
        dsc_fp_add_align u_align (
          .a(stage2_p0[axis][19 * bound +: 19]),
          .b(stage2_u[axis][k][bound]),
          .partial(s_partial[axis][k][bound])
        );
      end
    end
  end

  // per-lane bundles, the valid bit below them comes from the valid chain
  logic [LANES-1:0][BUNDLE_WIDTH-1:1] bundle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bundle
    logic i_odd;
    logic j_odd;

    assign i_odd = stage2_i_odd[lane];
    assign j_odd = stage2_j_odd[lane];

    assign bundle[lane][dsc_fp_pkg::BUNDLE_MODE +: 2] = stage2_mode;
    assign bundle[lane][dsc_fp_pkg::BUNDLE_MINIMUM +: 22] = stage2_range[lane];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_SX +: 2 * ADD_WIDTH] = s_partial[0][i_odd];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_SY +: 2 * ADD_WIDTH] = s_partial[1][i_odd];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_VX +: 38] = stage2_v[0][j_odd];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_VY +: 38] = stage2_v[1][j_odd];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_DX +: 38] = stage2_d[0];
    assign bundle[lane][dsc_fp_pkg::BUNDLE_DY +: 38] = stage2_d[1];
  end

  logic stage3_clk;
  logic [LANES-1:0][BUNDLE_WIDTH-1:1] stage3_bundle;

  dsc_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(!stall && stage2_valid),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_bundle <= bundle;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    assign lane_bundle[lane * BUNDLE_WIDTH +: BUNDLE_WIDTH] = {stage3_bundle[lane], stage3_valid};
  end

  // stage registers hold through a stalled cycle
  valid_frozen: assert property (@(posedge clk) stall |=>
    {stage1_valid, stage2_valid, stage3_valid} === $past({stage1_valid, stage2_valid, stage3_valid}));

  stage1_frozen: assert property (@(posedge clk) stall |=>
    stage1_mode === $past(stage1_mode) && stage1_u_product === $past(stage1_u_product) &&
    stage1_v_product === $past(stage1_v_product) && stage1_p0 === $past(stage1_p0) && stage1_d === $past(stage1_d) &&
    stage1_range === $past(stage1_range) && stage1_i_odd === $past(stage1_i_odd) &&
    stage1_j_odd === $past(stage1_j_odd));

  stage2_frozen: assert property (@(posedge clk) stall |=>
    stage2_mode === $past(stage2_mode) && stage2_u === $past(stage2_u) && stage2_v === $past(stage2_v) &&
    stage2_p0 === $past(stage2_p0) && stage2_d === $past(stage2_d) && stage2_range === $past(stage2_range) &&
    stage2_i_odd === $past(stage2_i_odd) && stage2_j_odd === $past(stage2_j_odd));

  stage3_frozen: assert property (@(posedge clk) stall |=> stage3_bundle === $past(stage3_bundle));

endmodule
