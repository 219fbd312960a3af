package dsc_fp_pkg;

  localparam int FP_WIDTH = 19;
  localparam int INTERVAL_WIDTH = 2 * FP_WIDTH;

  localparam logic [18:0] FP_ZERO = 19'h00000;
  localparam logic [18:0] FP_ONE = {1'b0, 8'd127, 10'd0};
  localparam logic [18:0] FP_MIN_NORMAL = {1'b0, 8'd1, 10'd0};
  localparam logic [18:0] FP_MAX = {1'b0, 8'd254, 10'h3ff};
  localparam logic [18:0] FP_INFINITY = {1'b0, 8'hff, 10'd0};
  localparam logic [18:0] FP_NAN = {1'b0, 8'hff, 10'h200};

  // add partial: {nan, infinite, sign, exponent[7:0], magnitude[14:0]}
  localparam int ADD_PARTIAL_WIDTH = 26;

  // multiply partial: {nan, infinite, zero, sign, exponent[9:0] signed, product[21:0]}
  localparam int MUL_PARTIAL_WIDTH = 36;

  // lane bundle fields, from bit 0 upward
  localparam int BUNDLE_VALID = 0;
  localparam int BUNDLE_MODE = 1;
  localparam int BUNDLE_MINIMUM = 3;
  localparam int BUNDLE_MAXIMUM = 14;
  localparam int BUNDLE_SX = 25;
  localparam int BUNDLE_SY = BUNDLE_SX + 2 * ADD_PARTIAL_WIDTH;
  localparam int BUNDLE_VX = BUNDLE_SY + 2 * ADD_PARTIAL_WIDTH;
  localparam int BUNDLE_VY = BUNDLE_VX + INTERVAL_WIDTH;
  localparam int BUNDLE_DX = BUNDLE_VY + INTERVAL_WIDTH;
  localparam int BUNDLE_DY = BUNDLE_DX + INTERVAL_WIDTH;
  localparam int LANE_BUNDLE_WIDTH = BUNDLE_DY + INTERVAL_WIDTH;

  function automatic logic is_zero(input logic [18:0] value);
    return value[17:10] == 8'd0;
  endfunction

  function automatic logic is_nonfinite(input logic [18:0] value);
    return value[17:10] == 8'hff;
  endfunction

  function automatic logic is_infinite(input logic [18:0] value);
    return value[17:10] == 8'hff && value[9:0] == 10'd0;
  endfunction

  function automatic logic is_nan(input logic [18:0] value);
    return value[17:10] == 8'hff && value[9:0] != 10'd0;
  endfunction

  // -0 is not negative
  function automatic logic is_negative(input logic [18:0] value);
    return value[18] && value[17:10] != 8'd0;
  endfunction

  function automatic logic [18:0] negate(input logic [18:0] value);
    return is_zero(value) ? FP_ZERO : {~value[18], value[17:0]};
  endfunction

  // unsigned key that sorts values; both zeros map to one key
  function automatic logic [18:0] order_key(input logic [18:0] value);
    if (is_zero(value))
      return {1'b1, 18'd0};
    else if (value[18])
      return {1'b0, ~value[17:0]};
    else
      return {1'b1, value[17:0]};
  endfunction

  // false when either side is a NaN
  function automatic logic less_than(input logic [18:0] a, input logic [18:0] b);
    return !is_nan(a) && !is_nan(b) && order_key(a) < order_key(b);
  endfunction

  function automatic logic [18:0] minimum(input logic [18:0] a, input logic [18:0] b);
    return less_than(b, a) ? b : a;
  endfunction

  function automatic logic [18:0] maximum(input logic [18:0] a, input logic [18:0] b);
    return less_than(a, b) ? b : a;
  endfunction

  function automatic logic [18:0] interval_lower(input logic [37:0] interval);
    return interval[18:0];
  endfunction

  function automatic logic [18:0] interval_upper(input logic [37:0] interval);
    return interval[37:19];
  endfunction

  function automatic logic [37:0] make_interval(input logic [18:0] lower, input logic [18:0] upper);
    return {upper, lower};
  endfunction

  function automatic logic contains_zero(input logic [37:0] interval);
    return !less_than(FP_ZERO, interval[18:0]) && !less_than(interval[37:19], FP_ZERO);
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [14:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (value[i])
        count = 4'(14 - i);
    end
    return count;
  endfunction

endpackage
