package dsc_model_pkg;

  typedef logic [18:0] model_float_t;

  typedef struct packed {
    logic [18:0] upper;
    logic [18:0] lower;
  } model_interval_t;

  typedef enum logic [2:0] {
    MODEL_JOB_NORMAL,
    MODEL_JOB_REJECTED,
    MODEL_JOB_SPECIAL,
    MODEL_JOB_PYRAMID,
    MODEL_JOB_CONFIG
  } model_status_t;

  localparam logic [1:0] MODEL_MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODEL_MODE_ACCEPT_ALL = 2'd1;
  localparam logic [1:0] MODEL_MODE_REJECT_ALL = 2'd2;

  localparam int MODEL_NO_PYRAMID = -1;

  typedef logic [127:0] model_pyramid_t [85];

  typedef struct packed {
    model_status_t status;
    logic [1:0] mode;
    logic special;
    logic out_of_range;
    logic pyramid_error;
    logic accept_all;
    logic [1:0] levels_minus_one;
    logic [23:0] ray_id;
    logic [23:0] triangle_id;
    logic [1:0] kz;
    logic [18:0] tmax_upper;
    model_interval_t p0x;
    model_interval_t p0y;
    model_interval_t e1x;
    model_interval_t e1y;
    model_interval_t e2x;
    model_interval_t e2y;
    model_interval_t dx;
    model_interval_t dy;
    model_interval_t t;
    logic [7:0] parents_tested;
    logic interior_empty;
    logic [63:0] leaf_tested;
    logic [63:0][3:0] leaf_mask;
  } model_job_t;

  localparam logic [18:0] FLOAT_ONE = 19'h1fc00;
  localparam logic [18:0] FLOAT_NAN = 19'h3fe00;
  localparam logic [18:0] FLOAT_SMALLEST = 19'h00400;
  localparam logic [18:0] FLOAT_LARGEST = 19'h3fbff;
  localparam logic [18:0] FLOAT_INFINITY = 19'h3fc00;

  // an exact value is sign and magnitude times 2^-320 in 640 bits. This holds every product of two
  // internal floats and every FP32 subnormal without loss. sticky marks a nonzero remainder below the
  // last bit, which only division leaves.
  localparam int EXACT_WIDTH = 640;
  localparam int EXACT_POINT = 320;

  typedef struct packed {
    logic negative;
    logic sticky;
    logic [EXACT_WIDTH-1:0] magnitude;
  } exact_t;

  // the wide functions carry a pragma that keeps them out of line, because inlining them at every call
  // made the generated simulation model about 180 MB of C++
  function automatic int top_bit(logic [EXACT_WIDTH-1:0] value);
    /* verilator no_inline_task */
    int position = 0;
    for (int step = 512; step > 0; step = step / 2) begin
      if (position + step < EXACT_WIDTH && (value >> (position + step)) != 0)
        position = position + step;
    end
    return position;
  endfunction

  function automatic logic is_zero(logic [18:0] a);
    return a[17:10] == 8'd0;
  endfunction

  function automatic exact_t exact_of_float(logic [18:0] a);
    exact_t x = '0;
    if (!is_zero(a)) begin
      x.negative = a[18];
      x.magnitude = EXACT_WIDTH'({1'b1, a[9:0]}) << (int'(a[17:10]) + 183);
    end
    return x;
  endfunction

  function automatic exact_t exact_of_fp32(logic [31:0] value);
    exact_t x = '0;
    x.negative = value[31];
    if (value[30:23] == 8'd0)
      x.magnitude = EXACT_WIDTH'(value[22:0]) << 171;
    else
      x.magnitude = EXACT_WIDTH'({1'b1, value[22:0]}) << (int'(value[30:23]) + 170);
    return x;
  endfunction

  function automatic exact_t exact_add(exact_t x, exact_t y);
    /* verilator no_inline_task */
    exact_t sum = '0;
    if (x.negative == y.negative) begin
      sum.magnitude = x.magnitude + y.magnitude;
      sum.negative = x.negative;
    end else if (x.magnitude >= y.magnitude) begin
      sum.magnitude = x.magnitude - y.magnitude;
      sum.negative = x.negative;
    end else begin
      sum.magnitude = y.magnitude - x.magnitude;
      sum.negative = y.negative;
    end
    return sum;
  endfunction

  // single directed rounding
  function automatic logic [18:0] round_exact(exact_t x, logic round_up);
    /* verilator no_inline_task */
    logic away;
    int top;
    int shift;
    int exponent;
    logic [11:0] significand;
    logic inexact;

    if (x.magnitude == 0 && !x.sticky)
      return 19'd0;
    away = round_up ^ x.negative;

    top = top_bit(x.magnitude);
    if (x.magnitude == 0 || top < EXACT_POINT - 126)
      return away ? {x.negative, FLOAT_SMALLEST[17:0]} : 19'd0;

    shift = top - 10;
    significand = 12'(x.magnitude >> shift);
    inexact = x.sticky || (x.magnitude & ((EXACT_WIDTH'(1) << shift) - 1)) != 0;
    exponent = top - EXACT_POINT + 127;
    if (away && inexact) begin
      significand = significand + 1;
      if (significand[11]) begin
        significand = 12'h400;
        exponent = exponent + 1;
      end
    end

    if (exponent > 254)
      return {x.negative, away ? FLOAT_INFINITY[17:0] : FLOAT_LARGEST[17:0]};
    return {x.negative, exponent[7:0], significand[9:0]};
  endfunction

  // scalar primitives
  function automatic logic [18:0] model_convert(logic [31:0] value, logic round_up);
    /* verilator no_inline_task */
    if (value[30:23] == 8'hff)
      return value[22:0] == 0 ? {value[31], FLOAT_INFINITY[17:0]} : FLOAT_NAN;
    return round_exact(exact_of_fp32(value), round_up);
  endfunction

  function automatic logic model_is_nonfinite(logic [18:0] a);
    return a[17:10] == 8'hff;
  endfunction

  function automatic logic model_is_nan(logic [18:0] a);
    return a[17:10] == 8'hff && a[9:0] != 0;
  endfunction

  function automatic logic [18:0] model_add(logic [18:0] a, logic [18:0] b, logic round_up);
    /* verilator no_inline_task */
    if (model_is_nan(a) || model_is_nan(b))
      return FLOAT_NAN;
    if (model_is_nonfinite(a) && model_is_nonfinite(b))
      return a[18] == b[18] ? a : FLOAT_NAN;
    if (model_is_nonfinite(a))
      return a;
    if (model_is_nonfinite(b))
      return b;
    return round_exact(exact_add(exact_of_float(a), exact_of_float(b)), round_up);
  endfunction

  function automatic logic [18:0] model_mul(logic [18:0] a, logic [18:0] b, logic round_up);
    /* verilator no_inline_task */
    exact_t product = '0;
    logic [21:0] significand;

    if (model_is_nan(a) || model_is_nan(b))
      return FLOAT_NAN;
    if (is_zero(a) || is_zero(b))
      return 19'd0;
    if (model_is_nonfinite(a) || model_is_nonfinite(b))
      return {a[18] ^ b[18], FLOAT_INFINITY[17:0]};

    significand = 22'({1'b1, a[9:0]}) * 22'({1'b1, b[9:0]});
    product.negative = a[18] ^ b[18];
    product.magnitude = EXACT_WIDTH'(significand) << (int'(a[17:10]) + int'(b[17:10]) + 46);
    return round_exact(product, round_up);
  endfunction

  function automatic logic [18:0] model_div(logic [18:0] a, logic [18:0] b, logic round_up);
    /* verilator no_inline_task */
    exact_t quotient = '0;
    logic [63:0] dividend;
    logic [63:0] divisor;

    if (model_is_nan(a) || model_is_nan(b))
      return FLOAT_NAN;
    if (model_is_nonfinite(a))
      return model_is_nonfinite(b) ? FLOAT_NAN : {a[18] ^ b[18], FLOAT_INFINITY[17:0]};
    if (model_is_nonfinite(b))
      return 19'd0;
    if (is_zero(b))
      return is_zero(a) ? FLOAT_NAN : {a[18] ^ b[18], FLOAT_INFINITY[17:0]};
    if (is_zero(a))
      return 19'd0;

    // forty extra quotient bits, the remainder kept as sticky
    dividend = 64'({1'b1, a[9:0]}) << 40;
    divisor = 64'({1'b1, b[9:0]});
    quotient.negative = a[18] ^ b[18];
    quotient.sticky = (dividend % divisor) != 0;
    quotient.magnitude = EXACT_WIDTH'(dividend / divisor) << (int'(a[17:10]) - int'(b[17:10]) + 280);
    return round_exact(quotient, round_up);
  endfunction

  function automatic logic [18:0] float_of_dyadic(int numerator, int level);
    int top = 0;
    if (numerator == 0)
      return 19'd0;
    while ((numerator >> (top + 1)) != 0)
      top = top + 1;
    return {1'b0, 8'(127 + top - level), 10'((numerator << (10 - top)) & 'h3ff)};
  endfunction

  function automatic model_interval_t model_unorm_interval(logic [10:0] k);
    /* verilator no_inline_task */
    model_interval_t h;
    if (k == 0)
      return '0;
    if (k == 11'd2047)
      return {FLOAT_ONE, FLOAT_ONE};
    h.lower = model_div(float_of_dyadic(int'(k), 0), float_of_dyadic(2047, 0), 1'b0);
    h.upper = model_div(float_of_dyadic(int'(k), 0), float_of_dyadic(2047, 0), 1'b1);
    return h;
  endfunction

  // comparisons on values
  function automatic int order_key(logic [18:0] a);
    int magnitude = is_zero(a) ? 0 : int'(a[17:0]);
    return a[18] ? -magnitude : magnitude;
  endfunction

  function automatic logic model_less(logic [18:0] a, logic [18:0] b);
    if (model_is_nan(a) || model_is_nan(b))
      return 1'b0;
    return order_key(a) < order_key(b);
  endfunction

  function automatic logic model_same(logic [18:0] a, logic [18:0] b);
    if (model_is_nan(a) || model_is_nan(b))
      return model_is_nan(a) && model_is_nan(b);
    return a == b;
  endfunction

  function automatic logic [18:0] lesser(logic [18:0] a, logic [18:0] b);
    if (model_is_nan(a))
      return a;
    if (model_is_nan(b))
      return b;
    return model_less(b, a) ? b : a;
  endfunction

  function automatic logic [18:0] greater(logic [18:0] a, logic [18:0] b);
    if (model_is_nan(a))
      return a;
    if (model_is_nan(b))
      return b;
    return model_less(a, b) ? b : a;
  endfunction

  function automatic logic [18:0] negate(logic [18:0] a);
    return {~a[18], a[17:0]};
  endfunction

  // interval operations
  function automatic model_interval_t model_interval_of(logic [31:0] value);
    /* verilator no_inline_task */
    return {model_convert(value, 1'b1), model_convert(value, 1'b0)};
  endfunction

  function automatic logic interval_nonfinite(model_interval_t a);
    return model_is_nonfinite(a.lower) || model_is_nonfinite(a.upper);
  endfunction

  function automatic model_interval_t model_interval_add(model_interval_t a, model_interval_t b);
    /* verilator no_inline_task */
    return {model_add(a.upper, b.upper, 1'b1), model_add(a.lower, b.lower, 1'b0)};
  endfunction

  function automatic model_interval_t model_interval_sub(model_interval_t a, model_interval_t b);
    /* verilator no_inline_task */
    return {model_add(a.upper, negate(b.lower), 1'b1), model_add(a.lower, negate(b.upper), 1'b0)};
  endfunction

  function automatic model_interval_t model_interval_mul(model_interval_t a, model_interval_t b);
    /* verilator no_inline_task */
    model_interval_t r;
    r.lower = lesser(lesser(model_mul(a.lower, b.lower, 1'b0), model_mul(a.lower, b.upper, 1'b0)),
                     lesser(model_mul(a.upper, b.lower, 1'b0), model_mul(a.upper, b.upper, 1'b0)));
    r.upper = greater(greater(model_mul(a.lower, b.lower, 1'b1), model_mul(a.lower, b.upper, 1'b1)),
                      greater(model_mul(a.upper, b.lower, 1'b1), model_mul(a.upper, b.upper, 1'b1)));
    return r;
  endfunction

  function automatic logic interval_positive(model_interval_t a);
    return model_less(19'd0, a.lower);
  endfunction

  function automatic logic interval_negative(model_interval_t a);
    return model_less(a.upper, 19'd0);
  endfunction

  // a divisor that is neither above nor below zero gives [0, 0], as ray setup requires.
  function automatic model_interval_t model_interval_div(model_interval_t a, model_interval_t c);
    /* verilator no_inline_task */
    model_interval_t r = '0;
    logic lower_sign;
    logic upper_sign;

    lower_sign = model_less(a.lower, 19'd0);
    upper_sign = model_less(a.upper, 19'd0);
    if (interval_positive(c)) begin
      r.lower = model_div(a.lower, lower_sign ? c.lower : c.upper, 1'b0);
      r.upper = model_div(a.upper, upper_sign ? c.upper : c.lower, 1'b1);
    end else if (interval_negative(c)) begin
      r.lower = model_div(a.upper, upper_sign ? c.lower : c.upper, 1'b0);
      r.upper = model_div(a.lower, lower_sign ? c.upper : c.lower, 1'b1);
    end
    return r;
  endfunction

  function automatic model_interval_t model_interval_hull(model_interval_t a, model_interval_t b);
    /* verilator no_inline_task */
    return {greater(a.upper, b.upper), lesser(a.lower, b.lower)};
  endfunction

  // tree nodes
  function automatic void child_cell(input int cell_i, input int cell_j, input logic inverted, input int child,
                                     output int child_i, output int child_j, output logic child_inverted);
    if (!inverted) begin
      child_i = 2 * cell_i + (child == 2 ? 1 : 0);
      child_j = 2 * cell_j + (child == 3 ? 1 : 0);
      child_inverted = child == 1;
    end else begin
      child_i = 2 * cell_i + (child == 2 ? 0 : 1);
      child_j = 2 * cell_j + (child == 3 ? 0 : 1);
      child_inverted = child != 1;
    end
  endfunction

  function automatic void model_node(input int tree_index, output int level, output int cell_i,
                                     output int cell_j, output logic inverted);
    /* verilator no_inline_task */
    int path [8];
    int depth = 0;
    int index = tree_index;
    int next_i;
    int next_j;
    logic next_inverted;

    while (index > 0) begin
      path[depth] = (index - 1) % 4;
      index = (index - 1) / 4;
      depth = depth + 1;
    end

    level = depth;
    cell_i = 0;
    cell_j = 0;
    inverted = 1'b0;
    for (int step = depth - 1; step >= 0; step--) begin
      child_cell(cell_i, cell_j, inverted, path[step], next_i, next_j, next_inverted);
      cell_i = next_i;
      cell_j = next_j;
      inverted = next_inverted;
    end
  endfunction

  // child test
  function automatic model_interval_t cell_span(model_interval_t e, int child_level, int position);
    /* verilator no_inline_task */
    model_interval_t span;
    logic [18:0] inner = float_of_dyadic(position, child_level);
    logic [18:0] outer = float_of_dyadic(position + 1, child_level);
    span.lower = model_mul(model_less(e.lower, 19'd0) ? outer : inner, e.lower, 1'b0);
    span.upper = model_mul(model_less(e.upper, 19'd0) ? inner : outer, e.upper, 1'b1);
    return span;
  endfunction

  function automatic model_interval_t model_child_bound(model_interval_t p0, model_interval_t e1,
                                                      model_interval_t e2, model_interval_t d,
                                                      int child_level, int cell_i, int cell_j,
                                                      logic [10:0] hmin, logic [10:0] hmax);
    /* verilator no_inline_task */
    model_interval_t height;
    model_interval_t s;
    model_interval_t b;
    model_interval_t displacement;

    height.lower = model_unorm_interval(hmin).lower;
    height.upper = model_unorm_interval(hmax).upper;

    s = model_interval_add(p0, cell_span(e1, child_level, cell_i));
    b = model_interval_add(s, cell_span(e2, child_level, cell_j));

    displacement.lower = model_mul(d.lower, model_less(d.lower, 19'd0) ? height.upper : height.lower, 1'b0);
    displacement.upper = model_mul(d.upper, model_less(d.upper, 19'd0) ? height.lower : height.upper, 1'b1);
    return model_interval_add(b, displacement);
  endfunction

  function automatic logic excludes_zero(model_interval_t a);
    return model_less(19'd0, a.lower) || model_less(a.upper, 19'd0);
  endfunction

  function automatic logic [3:0] parent_mask(model_job_t job, logic [127:0] word, int level, int cell_i,
                                             int cell_j, logic inverted);
    /* verilator no_inline_task */
    logic [3:0] mask;
    int child_i;
    int child_j;
    logic child_inverted;
    model_interval_t bound_x;
    model_interval_t bound_y;

    for (int c = 0; c < 4; c++) begin
      child_cell(cell_i, cell_j, inverted, c, child_i, child_j, child_inverted);
      bound_x = model_child_bound(job.p0x, job.e1x, job.e2x, job.dx, level + 1, child_i, child_j,
                                  word[22 * c +: 11], word[22 * c + 11 +: 11]);
      bound_y = model_child_bound(job.p0y, job.e1y, job.e2y, job.dy, level + 1, child_i, child_j,
                                  word[22 * c +: 11], word[22 * c + 11 +: 11]);
      mask[c] = !excludes_zero(bound_x) && !excludes_zero(bound_y);
    end
    return mask;
  endfunction

  // ray setup
  function automatic logic fp32_nonfinite(logic [31:0] value);
    return value[30:23] == 8'hff;
  endfunction

  function automatic logic [255:0] model_ray_word(logic [255:0] ray_data);
    /* verilator no_inline_task */
    logic [255:0] word = '0;
    logic [31:0] direction [3];
    logic [1:0] kz;
    logic [1:0] kx;
    logic [1:0] ky;
    model_interval_t dz;
    model_interval_t sx = '0;
    model_interval_t sy = '0;
    model_interval_t sz = '0;
    logic dz_zero;
    logic special = 1'b0;

    for (int k = 0; k < 3; k++)
      direction[k] = ray_data[96 + 32 * k +: 32];
    for (int k = 0; k < 7; k++)
      special = special | fp32_nonfinite(ray_data[32 * k +: 32]);

    // dominant axis, ties to the lower index
    kz = 2'd0;
    if (direction[1][30:0] > direction[kz][30:0])
      kz = 2'd1;
    if (direction[2][30:0] > direction[kz][30:0])
      kz = 2'd2;
    kx = kz == 2'd2 ? 2'd0 : kz + 2'd1;
    ky = kx == 2'd2 ? 2'd0 : kx + 2'd1;

    // shear constants
    dz = model_interval_of(direction[kz]);
    dz_zero = !interval_positive(dz) && !interval_negative(dz);
    if (!dz_zero) begin
      sx = model_interval_div(model_interval_of(direction[kx]), dz);
      sy = model_interval_div(model_interval_of(direction[ky]), dz);
      sz = model_interval_div({FLOAT_ONE, FLOAT_ONE}, dz);
    end
    special = special | dz_zero | interval_nonfinite(sx) | interval_nonfinite(sy) | interval_nonfinite(sz);

    word[95:0] = ray_data[95:0];
    word[114:96] = sx.lower;
    word[133:115] = sx.upper;
    word[152:134] = sy.lower;
    word[171:153] = sy.upper;
    word[190:172] = sz.lower;
    word[209:191] = sz.upper;
    word[228:210] = model_convert(ray_data[223:192], 1'b1);
    word[230:229] = kz;
    word[231] = special;
    word[255:232] = ray_data[247:224];
    return word;
  endfunction

  // base setup and traversal
  function automatic model_job_t model_job(logic [255:0] ray_data, logic [639:0] record,
                                           logic [31:0] desc_info, model_pyramid_t pyramid,
                                           int pyramid_words, logic accept_all);
    /* verilator no_inline_task */
    model_job_t job = '0;
    logic [255:0] ray_word;
    int kz;
    int kx;
    int ky;
    model_interval_t sx;
    model_interval_t sy;
    model_interval_t sz;
    model_interval_t origin [3];
    model_interval_t scale;
    model_interval_t bias;
    model_interval_t vertex;
    model_interval_t direction;
    model_interval_t q [3][3];
    model_interval_t w [3][3];
    model_interval_t x [3];
    model_interval_t y [3];
    model_interval_t dx [3];
    model_interval_t dy [3];
    model_interval_t depth;
    model_interval_t z;
    logic nonfinite;
    int levels;
    int parents;
    int first_leaf;
    int pending [85];
    int head;
    int tail;
    int parent;
    int level;
    int cell_i;
    int cell_j;
    logic inverted;
    logic [3:0] mask;

    // ray word fields
    ray_word = model_ray_word(ray_data);
    sx = {ray_word[133:115], ray_word[114:96]};
    sy = {ray_word[171:153], ray_word[152:134]};
    sz = {ray_word[209:191], ray_word[190:172]};
    job.tmax_upper = ray_word[228:210];
    job.kz = ray_word[230:229];
    job.ray_id = ray_word[255:232];
    job.triangle_id = desc_info[31:8];
    job.levels_minus_one = desc_info[2:1];
    job.accept_all = accept_all;
    kz = int'(job.kz);
    kx = (kz + 1) % 3;
    ky = (kz + 2) % 3;

    // descriptor inputs
    nonfinite = ray_word[231];
    for (int k = 0; k < 20; k++)
      nonfinite = nonfinite | fp32_nonfinite(record[32 * k +: 32]);
    for (int k = 0; k < 3; k++)
      origin[k] = model_interval_of(ray_word[32 * k +: 32]);
    scale = model_interval_of(record[607:576]);
    bias = model_interval_of(record[639:608]);

    // ray space transform
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        vertex = model_interval_of(record[96 * i + 32 * k +: 32]);
        direction = model_interval_of(record[288 + 96 * i + 32 * k +: 32]);
        q[i][k] = model_interval_sub(model_interval_add(vertex, model_interval_mul(bias, direction)), origin[k]);
        w[i][k] = model_interval_mul(scale, direction);
        nonfinite = nonfinite | interval_nonfinite(q[i][k]) | interval_nonfinite(w[i][k]);
      end
      x[i] = model_interval_sub(q[i][kx], model_interval_mul(sx, q[i][kz]));
      y[i] = model_interval_sub(q[i][ky], model_interval_mul(sy, q[i][kz]));
      dx[i] = model_interval_sub(w[i][kx], model_interval_mul(sx, w[i][kz]));
      dy[i] = model_interval_sub(w[i][ky], model_interval_mul(sy, w[i][kz]));
      nonfinite = nonfinite | interval_nonfinite(x[i]) | interval_nonfinite(y[i]) |
                  interval_nonfinite(dx[i]) | interval_nonfinite(dy[i]);
    end

    job.p0x = x[0];
    job.p0y = y[0];
    job.e1x = model_interval_sub(x[1], x[0]);
    job.e1y = model_interval_sub(y[1], y[0]);
    job.e2x = model_interval_sub(x[2], x[0]);
    job.e2y = model_interval_sub(y[2], y[0]);
    job.dx = model_interval_hull(model_interval_hull(dx[0], dx[1]), dx[2]);
    job.dy = model_interval_hull(model_interval_hull(dy[0], dy[1]), dy[2]);
    nonfinite = nonfinite | interval_nonfinite(job.e1x) | interval_nonfinite(job.e1y) |
                interval_nonfinite(job.e2x) | interval_nonfinite(job.e2y) |
                interval_nonfinite(job.dx) | interval_nonfinite(job.dy);

    // depth range
    z = q[0][kz];
    for (int i = 0; i < 3; i++) begin
      depth = model_interval_add(q[i][kz], w[i][kz]);
      nonfinite = nonfinite | interval_nonfinite(depth);
      z = model_interval_hull(model_interval_hull(z, q[i][kz]), depth);
    end
    job.t = model_interval_mul(sz, z);
    nonfinite = nonfinite | interval_nonfinite(z) | interval_nonfinite(job.t);

    // job outcome
    levels = int'(job.levels_minus_one) + 1;
    parents = ((1 << (2 * levels)) - 1) / 3;
    first_leaf = ((1 << (2 * levels - 2)) - 1) / 3;
    job.special = nonfinite;
    job.out_of_range = model_less(job.t.upper, 19'd0) || model_less(job.tmax_upper, job.t.lower);
    job.pyramid_error = pyramid_words < 0 || pyramid_words < parents;

    if (job.special)
      job.status = MODEL_JOB_SPECIAL;
    else if (job.pyramid_error)
      job.status = MODEL_JOB_PYRAMID;
    else if (accept_all)
      job.status = MODEL_JOB_CONFIG;
    else if (job.out_of_range)
      job.status = MODEL_JOB_REJECTED;
    else
      job.status = MODEL_JOB_NORMAL;

    if (job.special || job.pyramid_error || accept_all)
      job.mode = MODEL_MODE_ACCEPT_ALL;
    else if (job.out_of_range)
      job.mode = MODEL_MODE_REJECT_ALL;
    else
      job.mode = MODEL_MODE_NORMAL;

    // traversal from the root
    pending[0] = 0;
    head = 0;
    tail = 1;
    while (head < tail) begin
      parent = pending[head];
      head = head + 1;
      job.parents_tested = job.parents_tested + 8'd1;
      model_node(parent, level, cell_i, cell_j, inverted);
      if (job.mode == MODEL_MODE_ACCEPT_ALL)
        mask = 4'hf;
      else if (job.mode == MODEL_MODE_REJECT_ALL)
        mask = 4'h0;
      else
        mask = parent_mask(job, pyramid[parent], level, cell_i, cell_j, inverted);

      if (level < levels - 1) begin
        if (mask == 4'd0)
          job.interior_empty = 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (mask[c]) begin
            pending[tail] = 4 * parent + 1 + c;
            tail = tail + 1;
          end
        end
      end else begin
        job.leaf_tested[parent - first_leaf] = 1'b1;
        job.leaf_mask[parent - first_leaf] = mask;
      end
    end
    return job;
  endfunction

  // candidate beats
  function automatic logic [63:0] model_beat(model_job_t job, int leaf_index);
    return {6'd0, job.leaf_mask[leaf_index], 6'(leaf_index), job.triangle_id, job.ray_id};
  endfunction

  function automatic void model_candidates(input model_job_t job, output logic [63:0] beats [$]);
    beats = {};
    for (int i = 0; i < 64; i++) begin
      if (job.leaf_mask[i] != 4'd0)
        beats.push_back(model_beat(job, i));
    end
  endfunction

  function automatic logic model_end_beat_ok(model_job_t job, logic [63:0] beat);
    int index = int'(beat[53:48]);
    if (beat[63:54] != 10'd0 || beat[47:0] != {job.triangle_id, job.ray_id})
      return 1'b0;
    return (job.leaf_tested[index] && job.leaf_mask[index] == 4'd0) || (index == 0 && job.interior_empty);
  endfunction

endpackage
