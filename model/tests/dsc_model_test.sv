module dsc_model_test;

  import dsc_model_pkg::*;

  // internal floats used below, {sign, exponent, fraction}
  localparam logic [18:0] ZERO = 19'h00000;
  localparam logic [18:0] ONE = 19'h1fc00;
  localparam logic [18:0] ONE_UP = 19'h1fc01;
  localparam logic [18:0] MINUS_ONE = 19'h5fc00;
  localparam logic [18:0] MINUS_ONE_UP = 19'h5fc01;
  localparam logic [18:0] TWO = 19'h20000;
  localparam logic [18:0] THREE = 19'h20200;
  localparam logic [18:0] MINUS_TWO = 19'h60000;
  localparam logic [18:0] MINUS_FOUR = 19'h60400;
  localparam logic [18:0] HALF = 19'h1f800;
  localparam logic [18:0] MINUS_QUARTER = 19'h5f400;
  localparam logic [18:0] MINUS_THREE_EIGHTHS = 19'h5f600;
  localparam logic [18:0] MINUS_FIVE = 19'h60500;
  localparam logic [18:0] TEN = 19'h20900;
  localparam logic [18:0] SMALLEST = 19'h00400;
  localparam logic [18:0] MINUS_SMALLEST = 19'h40400;
  localparam logic [18:0] LARGEST = 19'h3fbff;
  localparam logic [18:0] MINUS_LARGEST = 19'h7fbff;
  localparam logic [18:0] INFINITY = 19'h3fc00;
  localparam logic [18:0] MINUS_INFINITY = 19'h7fc00;
  localparam logic [18:0] SOME_NAN = 19'h3ffff;

  // FP32 inputs
  localparam logic [31:0] F_ZERO = 32'h00000000;
  localparam logic [31:0] F_MINUS_ZERO = 32'h80000000;
  localparam logic [31:0] F_ONE = 32'h3f800000;
  localparam logic [31:0] F_MINUS_ONE = 32'hbf800000;
  localparam logic [31:0] F_THREE = 32'h40400000;
  localparam logic [31:0] F_MINUS_THREE = 32'hc0400000;
  localparam logic [31:0] F_QUARTER = 32'h3e800000;
  localparam logic [31:0] F_THREE_EIGHTHS = 32'h3ec00000;
  localparam logic [31:0] F_HALF = 32'h3f000000;
  localparam logic [31:0] F_TWO = 32'h40000000;
  localparam logic [31:0] F_FIVE = 32'h40a00000;
  localparam logic [31:0] F_TEN = 32'h41200000;
  localparam logic [31:0] F_NAN = 32'h7fc00000;
  localparam logic [31:0] F_LARGEST = 32'h7f7fffff;
  localparam logic [31:0] F_TINY = 32'h00000001;

  localparam logic [23:0] RAY_ID = 24'h000123;
  localparam logic [23:0] TRIANGLE_ID = 24'h000abc;

  int checks = 0;
  int failures = 0;

  function automatic void check(string name, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic void check_float(string name, logic [18:0] got, logic [18:0] expected);
    checks++;
    if (!model_same(got, expected)) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic void check_interval(string name, model_interval_t got, logic [18:0] lower, logic [18:0] upper);
    check_float({name, " lower"}, got.lower, lower);
    check_float({name, " upper"}, got.upper, upper);
  endfunction

  function automatic real power_of_two(int exponent);
    real result = 1.0;
    for (int i = 0; i < exponent; i++)
      result = result * 2.0;
    for (int i = 0; i > exponent; i--)
      result = result / 2.0;
    return result;
  endfunction

  // independent reading of the format
  function automatic real value_of(logic [18:0] a);
    real magnitude;
    if (a[17:10] == 0)
      return 0.0;
    magnitude = real'(1024 + int'(a[9:0])) * power_of_two(int'(a[17:10]) - 137);
    return a[18] ? -magnitude : magnitude;
  endfunction

  function automatic logic [18:0] next_up(logic [18:0] a);
    if (a[17:0] == 0)
      return SMALLEST;
    if (!a[18])
      return a + 19'd1;
    if (a[17:0] == SMALLEST[17:0])
      return ZERO;
    return a - 19'd1;
  endfunction

  // the results of an exact real x are fixed by RD <= x <= RU with RU the next float above RD, or
  // RD = RU = x, plus the underflow and overflow rules. x must be exact in double precision.
  function automatic logic rounding_ok(real x, logic [18:0] lower, logic [18:0] upper);
    real smallest = power_of_two(-126);
    real largest = (2.0 - power_of_two(-10)) * power_of_two(127);
    real below;

    if (x == 0.0)
      return lower === ZERO && upper === ZERO;
    if (x > 0.0 && x < smallest)
      return lower === ZERO && upper === SMALLEST;
    if (x < 0.0 && x > -smallest)
      return lower === MINUS_SMALLEST && upper === ZERO;
    if (x > largest)
      return lower === LARGEST && upper === INFINITY;
    if (x < -largest)
      return lower === MINUS_INFINITY && upper === MINUS_LARGEST;
    if (model_is_nonfinite(lower) || model_is_nonfinite(upper) || lower === 19'h40000 || upper === 19'h40000)
      return 1'b0;

    below = value_of(lower);
    if (below == x)
      return upper === lower;
    return below < x && upper === next_up(lower) && value_of(upper) > x;
  endfunction

  // r against a / b by cross multiplication, exact in double precision
  function automatic int compare_quotient(logic [18:0] r, logic [18:0] a, logic [18:0] b);
    real product = value_of(r) * value_of(b);
    real dividend = value_of(a);
    if (value_of(b) < 0.0)
      return product > dividend ? -1 : product < dividend ? 1 : 0;
    return product < dividend ? -1 : product > dividend ? 1 : 0;
  endfunction

  function automatic logic [18:0] random_float(int low_exponent, int high_exponent);
    int exponent = low_exponent + int'($urandom % (high_exponent - low_exponent + 1));
    return {1'($urandom), 8'(exponent), 10'($urandom)};
  endfunction

  // primitives by hand
  task automatic test_primitives();
    model_interval_t interval;

    // 1 + 2^-23 lies strictly between 1 and 1 + 2^-10
    check_float("convert 1", model_convert(F_ONE, 1'b1), ONE);
    check_float("convert 1+ RD", model_convert(32'h3f800001, 1'b0), ONE);
    check_float("convert 1+ RU", model_convert(32'h3f800001, 1'b1), ONE_UP);
    check_float("convert -1- RD", model_convert(32'hbf800001, 1'b0), MINUS_ONE_UP);
    check_float("convert -1- RU", model_convert(32'hbf800001, 1'b1), MINUS_ONE);
    check_float("convert -0", model_convert(F_MINUS_ZERO, 1'b0), ZERO);

    // FP32 subnormal 2^-149 is below 2^-126
    check_float("convert tiny RD", model_convert(F_TINY, 1'b0), ZERO);
    check_float("convert tiny RU", model_convert(F_TINY, 1'b1), SMALLEST);
    check_float("convert -tiny RD", model_convert(32'h80000001, 1'b0), MINUS_SMALLEST);
    check_float("convert -tiny RU", model_convert(32'h80000001, 1'b1), ZERO);

    // FP32 largest is (2 - 2^-23) * 2^127, beyond (2 - 2^-10) * 2^127
    check_float("convert max RD", model_convert(F_LARGEST, 1'b0), LARGEST);
    check_float("convert max RU", model_convert(F_LARGEST, 1'b1), INFINITY);
    check_float("convert -max RD", model_convert(32'hff7fffff, 1'b0), MINUS_INFINITY);
    check_float("convert -max RU", model_convert(32'hff7fffff, 1'b1), MINUS_LARGEST);
    check_float("convert inf", model_convert(32'h7f800000, 1'b0), INFINITY);
    check_float("convert nan", model_convert(F_NAN, 1'b1), SOME_NAN);

    // exact sums and 1 + 2^-11
    check_float("add 1+1", model_add(ONE, ONE, 1'b0), TWO);
    check_float("add 1-1 RD", model_add(ONE, MINUS_ONE, 1'b0), ZERO);
    check_float("add 1-1 RU", model_add(ONE, MINUS_ONE, 1'b1), ZERO);
    check_float("add 1+2^-11 RD", model_add(ONE, 19'h1d000, 1'b0), ONE);
    check_float("add 1+2^-11 RU", model_add(ONE, 19'h1d000, 1'b1), ONE_UP);
    check_float("add -1-2^-11 RD", model_add(MINUS_ONE, 19'h5d000, 1'b0), MINUS_ONE_UP);
    check_float("add -1-2^-11 RU", model_add(MINUS_ONE, 19'h5d000, 1'b1), MINUS_ONE);

    // 1.5 * 2^-126 - 2^-126 = 2^-127, below the smallest float
    check_float("underflow + RD", model_add(19'h00600, MINUS_SMALLEST, 1'b0), ZERO);
    check_float("underflow + RU", model_add(19'h00600, MINUS_SMALLEST, 1'b1), SMALLEST);
    check_float("underflow - RD", model_add(19'h40600, SMALLEST, 1'b0), MINUS_SMALLEST);
    check_float("underflow - RU", model_add(19'h40600, SMALLEST, 1'b1), ZERO);

    // 2 * largest = (2 - 2^-10) * 2^128
    check_float("overflow + RD", model_mul(LARGEST, TWO, 1'b0), LARGEST);
    check_float("overflow + RU", model_mul(LARGEST, TWO, 1'b1), INFINITY);
    check_float("overflow - RD", model_mul(MINUS_LARGEST, TWO, 1'b0), MINUS_INFINITY);
    check_float("overflow - RU", model_mul(MINUS_LARGEST, TWO, 1'b1), MINUS_LARGEST);
    check_float("overflow add RU", model_add(LARGEST, LARGEST, 1'b1), INFINITY);

    // (1 + 2^-10)^2 = 1 + 2^-9 + 2^-20
    check_float("mul RD", model_mul(ONE_UP, ONE_UP, 1'b0), 19'h1fc02);
    check_float("mul RU", model_mul(ONE_UP, ONE_UP, 1'b1), 19'h1fc03);
    check_float("mul exact", model_mul(THREE, HALF, 1'b0), 19'h1fe00);
    check_float("mul zero", model_mul(MINUS_ONE, ZERO, 1'b0), ZERO);
    check_float("mul zero inf", model_mul(INFINITY, ZERO, 1'b1), ZERO);

    // 1/3 = 2^-2 * 1.0101010101 0101..., fraction 0x155 then a nonzero tail
    check_float("div 1/3 RD", model_div(ONE, THREE, 1'b0), 19'h1f555);
    check_float("div 1/3 RU", model_div(ONE, THREE, 1'b1), 19'h1f556);
    check_float("div -1/3 RD", model_div(MINUS_ONE, THREE, 1'b0), 19'h5f556);
    check_float("div -1/3 RU", model_div(MINUS_ONE, THREE, 1'b1), 19'h5f555);
    check_float("div 1/2", model_div(ONE, TWO, 1'b1), HALF);

    // unorm: 1/2047 = 2^-11 (1 + 1/2047), 1024/2047 = 2^-1 (1 + 1/2047),
    // 2046/2047 = 2^-1 (2 - 2/2047) and 2/2047 is a little above 2^-10
    check_interval("unorm 0", model_unorm_interval(11'd0), ZERO, ZERO);
    check_interval("unorm 1", model_unorm_interval(11'd1), 19'h1d000, 19'h1d001);
    check_interval("unorm 1024", model_unorm_interval(11'd1024), HALF, 19'h1f801);
    check_interval("unorm 2046", model_unorm_interval(11'd2046), 19'h1fbfe, 19'h1fbff);
    check_interval("unorm 2047", model_unorm_interval(11'd2047), ONE, ONE);

    // [1, 2] / [-4, -2] = [-1, -0.25], [-1, 2] / [-4, -2] = [-1, 0.5]
    interval = model_interval_div({TWO, ONE}, {MINUS_TWO, MINUS_FOUR});
    check_interval("div negative", interval, MINUS_ONE, MINUS_QUARTER);
    interval = model_interval_div({TWO, MINUS_ONE}, {MINUS_TWO, MINUS_FOUR});
    check_interval("div negative mixed", interval, MINUS_ONE, HALF);
    interval = model_interval_div({ONE, ONE}, {19'h60200, 19'h60200});
    check_interval("div by -3", interval, 19'h5f556, 19'h5f555);
    interval = model_interval_div({ONE, ONE}, {ONE, MINUS_ONE});
    check_interval("div by zero span", interval, ZERO, ZERO);

    // [-1, 2] * [-3, 1]: products 3, -1, -6, 2
    interval = model_interval_mul({TWO, MINUS_ONE}, {ONE, 19'h60200});
    check_interval("interval mul", interval, 19'h60600, THREE);
    interval = model_interval_sub({TWO, ONE}, {ONE, MINUS_ONE});
    check_interval("interval sub", interval, ZERO, THREE);
  endtask

  // primitives against double precision
  task automatic test_random();
    int wrong = 0;
    logic [18:0] a;
    logic [18:0] b;
    logic [18:0] lower;
    logic [18:0] upper;
    logic ok;
    model_interval_t h;

    for (int n = 0; n < 20000; n++) begin
      a = random_float(110, 150);
      b = random_float(110, 150);
      if (!rounding_ok(value_of(a) + value_of(b), model_add(a, b, 1'b0), model_add(a, b, 1'b1))) begin
        wrong++;
        $display("FAIL random add %h %h", a, b);
      end
    end

    // full exponent range, so products also underflow and overflow
    for (int n = 0; n < 20000; n++) begin
      a = random_float(1, 254);
      b = random_float(1, 254);
      if (!rounding_ok(value_of(a) * value_of(b), model_mul(a, b, 1'b0), model_mul(a, b, 1'b1))) begin
        wrong++;
        $display("FAIL random mul %h %h", a, b);
      end
    end

    for (int n = 0; n < 20000; n++) begin
      a = random_float(70, 185);
      b = random_float(70, 185);
      lower = model_div(a, b, 1'b0);
      upper = model_div(a, b, 1'b1);
      if (compare_quotient(lower, a, b) == 0)
        ok = upper === lower;
      else
        ok = compare_quotient(lower, a, b) < 0 && upper === next_up(lower) && compare_quotient(upper, a, b) > 0;
      if (!ok) begin
        wrong++;
        $display("FAIL random div %h %h", a, b);
      end
    end

    for (int k = 1; k < 2047; k++) begin
      h = model_unorm_interval(11'(k));
      if (!(value_of(h.lower) * 2047.0 < real'(k) && value_of(h.upper) * 2047.0 > real'(k) &&
            h.upper === next_up(h.lower))) begin
        wrong++;
        $display("FAIL unorm %0d", k);
      end
    end

    checks++;
    if (wrong != 0)
      failures++;
  endtask

  // tree
  // corners in units of the cell, vertex 0, 1, 2 of an upright cell and the opposite ones of an inverted cell
  function automatic void triangle_corners(input int cell_i, input int cell_j, input logic inverted,
                                           output int u [3], output int v [3]);
    if (!inverted) begin
      u = '{cell_i, cell_i + 1, cell_i};
      v = '{cell_j, cell_j, cell_j + 1};
    end else begin
      u = '{cell_i + 1, cell_i, cell_i + 1};
      v = '{cell_j + 1, cell_j + 1, cell_j};
    end
  endfunction

  function automatic logic contains(int u [3], int v [3], int point_u, int point_v);
    int area = (u[1] - u[0]) * (v[2] - v[0]) - (v[1] - v[0]) * (u[2] - u[0]);
    int side [3];
    int next;
    for (int k = 0; k < 3; k++) begin
      next = (k + 1) % 3;
      side[k] = (u[next] - u[k]) * (point_v - v[k]) - (v[next] - v[k]) * (point_u - u[k]);
    end
    if (area > 0)
      return side[0] >= 0 && side[1] >= 0 && side[2] >= 0;
    return side[0] <= 0 && side[1] <= 0 && side[2] <= 0;
  endfunction

  // child 0 keeps the parent's first corner, 2 and 3 the next ones, 1 is the centre
  function automatic int expected_corner(int child);
    case (child)
      0: return 0;
      2: return 1;
      3: return 2;
      default: return -1;
    endcase
  endfunction

  task automatic test_tree();
    int level;
    int cell_i;
    int cell_j;
    logic inverted;
    logic seen [5][2][16][16];
    int tiling_wrong = 0;

    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          seen[l][0][i][j] = 1'b0;
          seen[l][1][i][j] = 1'b0;
        end
      end
    end

    // node 2 is the root's centre child (inverted), nodes 9, 10 and 12 its children 0, 1 and 3,
    // node 84 child 3 of child 3 of child 3 (upright, v corner)
    model_node(0, level, cell_i, cell_j, inverted);
    check("node 0", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd0, 8'd0, 8'd0, 8'd0});
    model_node(2, level, cell_i, cell_j, inverted);
    check("node 2", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd1, 8'd0, 8'd0, 8'd1});
    model_node(12, level, cell_i, cell_j, inverted);
    check("node 12", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd2, 8'd1, 8'd0, 8'd1});
    model_node(9, level, cell_i, cell_j, inverted);
    check("node 9", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd2, 8'd1, 8'd1, 8'd1});
    model_node(10, level, cell_i, cell_j, inverted);
    check("node 10", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd2, 8'd1, 8'd1, 8'd0});
    model_node(84, level, cell_i, cell_j, inverted);
    check("node 84", {8'(level), 8'(cell_i), 8'(cell_j), 7'd0, inverted}, {8'd3, 8'd0, 8'd7, 8'd0});

    // every level is tiled once, and every child lies in its parent at the named corner
    for (int node = 1; node < 341; node++) begin
      int parent_level;
      int parent_i;
      int parent_j;
      logic parent_inverted;
      int child_u [3];
      int child_v [3];
      int parent_u [3];
      int parent_v [3];
      int corner;
      logic enclosed;

      enclosed = 1'b1;
      model_node(node, level, cell_i, cell_j, inverted);
      model_node((node - 1) / 4, parent_level, parent_i, parent_j, parent_inverted);
      if (seen[level][inverted][cell_i][cell_j])
        tiling_wrong++;
      seen[level][inverted][cell_i][cell_j] = 1'b1;

      triangle_corners(cell_i, cell_j, inverted, child_u, child_v);
      triangle_corners(parent_i, parent_j, parent_inverted, parent_u, parent_v);
      for (int k = 0; k < 3; k++) begin
        parent_u[k] = 2 * parent_u[k];
        parent_v[k] = 2 * parent_v[k];
      end
      for (int k = 0; k < 3; k++)
        enclosed = enclosed & contains(parent_u, parent_v, child_u[k], child_v[k]);

      // corner a child shares with its parent, none for the centre child
      corner = -1;
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < 3; m++) begin
          if (child_u[k] == parent_u[m] && child_v[k] == parent_v[m])
            corner = m;
        end
      end
      if (level != parent_level + 1 || !enclosed || corner != expected_corner((node - 1) % 4))
        tiling_wrong++;
    end
    for (int l = 1; l <= 4; l++) begin
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++)
          count = count + int'(seen[l][0][i][j]) + int'(seen[l][1][i][j]);
      end
      if (count != 1 << (2 * l))
        tiling_wrong++;
    end
    check("tree tiling", 128'(tiling_wrong), 128'd0);
  endtask

  function automatic logic [255:0] make_ray(logic [31:0] ox, logic [31:0] oy, logic [31:0] oz, logic [31:0] dx,
                                            logic [31:0] dy, logic [31:0] dz, logic [31:0] tmax);
    return {8'd0, RAY_ID, tmax, dz, dy, dx, oz, oy, ox};
  endfunction

  // unit right triangle in z = 0, direction vectors (dvx, 0, dvz)
  function automatic logic [639:0] make_triangle(logic [31:0] dvx, logic [31:0] dvz, logic [31:0] scale);
    logic [95:0] direction = {dvz, F_ZERO, dvx};
    return {F_ZERO, scale, direction, direction, direction, {F_ZERO, F_ONE, F_ZERO}, {F_ZERO, F_ZERO, F_ONE},
            {F_ZERO, F_ZERO, F_ZERO}};
  endfunction

  function automatic logic [31:0] make_info(int levels);
    return {TRIANGLE_ID, 4'd0, 1'b1, 2'(levels - 1), 1'b1};
  endfunction

  task automatic test_ray_words();
    logic [255:0] word;

    // (0, 0, 1) gives kz 2 and S = ([0, 0], [0, 0], [1, 1])
    word = model_ray_word(make_ray(F_THREE_EIGHTHS, F_THREE_EIGHTHS, F_MINUS_ONE, F_ZERO, F_ZERO, F_ONE, F_TEN));
    check("ray origin", 128'(word[95:0]), {F_MINUS_ONE, F_THREE_EIGHTHS, F_THREE_EIGHTHS});
    check("ray sx sy", {26'd0, word[171:134], word[133:96]}, 64'd0);
    check("ray sz", 128'(word[209:172]), 128'({ONE, ONE}));
    check("ray tmax", 128'(word[228:210]), 128'(TEN));
    check("ray fields", 128'(word[255:229]), 128'({RAY_ID, 1'b0, 2'd2}));

    // (1, 0, 3): Sx = Sz = 1/3 rounded out
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ONE, F_ZERO, F_THREE, F_ONE));
    check("ray 1/3 sx", 128'(word[133:96]), 128'({19'h1f556, 19'h1f555}));
    check("ray 1/3 sz", 128'(word[209:172]), 128'({19'h1f556, 19'h1f555}));

    // (1, 0, -3): the divisor is negative, Sx = Sz = [-(1/3 up), -(1/3 down)]
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ONE, F_ZERO, F_MINUS_THREE, F_ONE));
    check("ray -1/3 sx", 128'(word[133:96]), 128'({19'h5f555, 19'h5f556}));
    check("ray -1/3 sz", 128'(word[209:172]), 128'({19'h5f555, 19'h5f556}));

    // equal magnitudes (1, -1, 1) tie to x: kx = y, ky = z, Sx = [-1, -1]
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ONE, F_MINUS_ONE, F_ONE, 32'h3f800001));
    check("ray tie sx", 128'(word[133:96]), 128'({MINUS_ONE, MINUS_ONE}));
    check("ray tie kz", 128'(word[231:229]), 64'd0);
    check("ray tmax up", 128'(word[228:210]), 128'(ONE_UP));

    // zero and subnormal dominant components contain zero
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_MINUS_ZERO, F_ZERO, F_ONE));
    check("ray zero direction", {word[231:229], word[209:96]}, {3'b100, 114'd0});
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_TINY, F_ONE));
    check("ray tiny direction", 128'(word[231:229]), 128'(3'b110));

    // a NaN component is the largest magnitude
    word = model_ray_word(make_ray(F_ZERO, F_ZERO, F_ZERO, F_NAN, F_ZERO, F_ONE, F_ONE));
    check("ray nan", 128'(word[231:229]), 128'(3'b100));
  endtask

  // hit, miss and displacement on the unit triangle, no bias
  task automatic test_jobs();
    model_pyramid_t flat;
    model_pyramid_t raised;
    model_job_t job;
    logic [63:0] beats [$];
    logic [255:0] ray_hit;
    logic [255:0] ray_miss;
    logic [255:0] ray_behind;
    logic [255:0] ray_short;
    logic [639:0] triangle;

    for (int p = 0; p < 85; p++) begin
      flat[p] = '0;
      raised[p] = '0;
    end
    ray_hit = make_ray(F_THREE_EIGHTHS, F_THREE_EIGHTHS, F_MINUS_ONE, F_ZERO, F_ZERO, F_ONE, F_TEN);
    triangle = make_triangle(F_ZERO, F_ONE, F_ONE);

    // ray at (0.375, 0.375) along z: P0 = (-0.375, -0.375), E1 = (1, 0), E2 = (0, 1), D = 0, T = [1, 2].
    // Root children (level 1, boxes of 0.5): c0 and c1 have X = Y = [-0.375, 0.125] and survive, c2 has
    // X = [0.125, 0.625] and c3 Y = [0.125, 0.625], both culled. Parent 1 (upright (0,0)) loses every
    // child: its level-2 boxes give X or Y inside [-0.375, -0.125]. Parent 2 (inverted (0,0)) keeps c0
    // and c1, box (1,1) with X = Y = [-0.125, 0.125], and culls c2 (0,1) and c3 (1,0).
    job = model_job(ray_hit, triangle, make_info(2), flat, 5, 1'b0);
    check("hit status", 128'(job.status), 128'(MODEL_JOB_NORMAL));
    check_interval("hit p0x", job.p0x, MINUS_THREE_EIGHTHS, MINUS_THREE_EIGHTHS);
    check_interval("hit p0y", job.p0y, MINUS_THREE_EIGHTHS, MINUS_THREE_EIGHTHS);
    check_interval("hit e1x", job.e1x, ONE, ONE);
    check_interval("hit e1y", job.e1y, ZERO, ZERO);
    check_interval("hit e2x", job.e2x, ZERO, ZERO);
    check_interval("hit e2y", job.e2y, ONE, ONE);
    check_interval("hit dx", job.dx, ZERO, ZERO);
    check_interval("hit t", job.t, ONE, TWO);
    check("hit parents", 128'(job.parents_tested), 64'd3);
    check("hit tested", job.leaf_tested, 64'h3);
    check("hit masks", 128'(job.leaf_mask[3:0]), 64'h0030);
    model_candidates(job, beats);
    check("hit beats", 128'(beats.size()), 64'd1);
    check("hit beat", beats[0], {6'd0, 4'b0011, 6'd1, TRIANGLE_ID, RAY_ID});
    check("hit end beat", 128'(model_end_beat_ok(job, {10'd0, 6'd0, TRIANGLE_ID, RAY_ID})), 64'd1);
    check("hit bad end beat", 128'(model_end_beat_ok(job, {10'd0, 6'd1, TRIANGLE_ID, RAY_ID})), 64'd0);

    // L = 1: the root is the leaf-level parent and keeps c0 and c1 as above
    job = model_job(ray_hit, triangle, make_info(1), flat, 1, 1'b0);
    check("hit l1", {job.leaf_tested[1:0], job.leaf_mask[1], job.leaf_mask[0], 8'(job.parents_tested)},
          {2'b01, 4'd0, 4'b0011, 8'd1});

    // direction vectors (-1, 0, 0) at scale 0.25 give DX = [-0.25, -0.25], DY = 0, T = [1, 1]. Child 2 of
    // the root gets H = [0, 1], so D = [RD(-0.25 * 1), RU(-0.25 * 0)] = [-0.25, 0] and its X becomes
    // [-0.125, 0.625]. It survives, and its flat children (u in [0.5, 1]) are culled.
    raised[0][65:55] = 11'd2047;
    job = model_job(ray_hit, make_triangle(F_MINUS_ONE, F_ZERO, F_QUARTER), make_info(2), raised, 5, 1'b0);
    check_interval("raised dx", job.dx, MINUS_QUARTER, MINUS_QUARTER);
    check_interval("raised dy", job.dy, ZERO, ZERO);
    check_interval("raised t", job.t, ONE, ONE);
    check("raised parents", 128'(job.parents_tested), 64'd4);
    check("raised tested", job.leaf_tested, 64'h7);
    check("raised masks", 128'(job.leaf_mask[3:0]), 64'h0030);
    check("raised end beat", 128'(model_end_beat_ok(job, {10'd0, 6'd2, TRIANGLE_ID, RAY_ID})), 64'd1);

    // Direction (1, 0, 3) from (0, 0, -1): Sx = Sz = [1365, 1366] / 4096, so x0 = x2 = [-1366, -1365] / 4096
    // and x1 = [1 - 1366/4096, 1 - 1365/4096] = [1365/2048 exact, RU(2731/4096) = 1366/2048]. Then
    // E1.x = [RD(4095/4096), RU(4098/4096)] = [2047/2048, 1 + 2^-10], E2.x = [-2^-12, 2^-12],
    // DX = -Sx and T = Sz * [1, 2] = [1365/4096, 2 * 1366/4096].
    job = model_job(make_ray(F_ZERO, F_ZERO, F_MINUS_ONE, F_ONE, F_ZERO, F_THREE, F_TEN), triangle, make_info(2),
                    flat, 5, 1'b0);
    check_interval("sheared p0x", job.p0x, 19'h5f556, 19'h5f555);
    check_interval("sheared e1x", job.e1x, 19'h1fbff, ONE_UP);
    check_interval("sheared e2x", job.e2x, 19'h5cc00, 19'h1cc00);
    check_interval("sheared dx", job.dx, 19'h5f556, 19'h5f555);
    check_interval("sheared t", job.t, 19'h1f555, 19'h1f956);

    // ray at (2, 2): P0 = (-2, -2) and every root child has X inside [-2, -1]
    ray_miss = make_ray(F_TWO, F_TWO, F_MINUS_ONE, F_ZERO, F_ZERO, F_ONE, F_TEN);
    job = model_job(ray_miss, triangle, make_info(2), flat, 5, 1'b0);
    check("miss status", 128'(job.status), 128'(MODEL_JOB_NORMAL));
    check_interval("miss p0x", job.p0x, MINUS_TWO, MINUS_TWO);
    check("miss parents", {job.leaf_tested, 7'd0, job.interior_empty, 8'(job.parents_tested)}, {64'd0, 8'd1, 8'd1});
    model_candidates(job, beats);
    check("miss beats", 128'(beats.size()), 64'd0);
    check("miss end beat", 128'(model_end_beat_ok(job, {10'd0, 6'd0, TRIANGLE_ID, RAY_ID})), 64'd1);

    // origin z = 5: Z = [-5, -4] and T = [-5, -4] lies behind the origin
    ray_behind = make_ray(F_THREE_EIGHTHS, F_THREE_EIGHTHS, F_FIVE, F_ZERO, F_ZERO, F_ONE, F_TEN);
    job = model_job(ray_behind, triangle, make_info(2), flat, 5, 1'b0);
    check("behind status", 128'(job.status), 128'(MODEL_JOB_REJECTED));
    check_interval("behind t", job.t, MINUS_FIVE, MINUS_FOUR);
    check("behind parents", {job.mode, job.leaf_tested, 8'(job.parents_tested)}, {MODEL_MODE_REJECT_ALL, 64'd0, 8'd1});

    // t-max 0.5 is below T = [1, 2]
    ray_short = make_ray(F_THREE_EIGHTHS, F_THREE_EIGHTHS, F_MINUS_ONE, F_ZERO, F_ZERO, F_ONE, F_HALF);
    job = model_job(ray_short, triangle, make_info(2), flat, 5, 1'b0);
    check("beyond status", 128'(job.status), 128'(MODEL_JOB_REJECTED));

    // ACCEPT_ALL overrides the reject, every parent and leaf passes
    job = model_job(ray_behind, triangle, make_info(2), flat, 5, 1'b1);
    check("config status", 128'(job.status), 128'(MODEL_JOB_CONFIG));
    check("config out of range", 128'(job.out_of_range), 64'd1);
    check("config parents", {job.leaf_tested, 8'(job.parents_tested)}, {64'hf, 8'd5});
    check("config masks", 128'(job.leaf_mask[3:0]), 64'hffff);
    job = model_job(ray_hit, triangle, make_info(4), flat, 85, 1'b1);
    check("config l4", {job.leaf_tested, 8'(job.parents_tested)}, {64'hffff_ffff_ffff_ffff, 8'd85});
    model_candidates(job, beats);
    check("config l4 beats", {32'(beats.size()), beats[63]}, {32'd64, {6'd0, 4'hf, 6'd63, TRIANGLE_ID, RAY_ID}});

    // special values force accept and override the reject
    job = model_job(make_ray(F_THREE_EIGHTHS, F_THREE_EIGHTHS, F_FIVE, F_NAN, F_ZERO, F_ONE, F_TEN), triangle,
                    make_info(2), flat, 5, 1'b0);
    check("nan ray", {job.status, 16'(job.leaf_mask[3:0])}, {MODEL_JOB_SPECIAL, 16'hffff});
    check("nan ray parents", 128'(job.parents_tested), 64'd5);
    job = model_job(ray_hit, {F_NAN, triangle[607:0]}, make_info(2), flat, 5, 1'b0);
    check("nan bias", 128'(job.status), 128'(MODEL_JOB_SPECIAL));
    job = model_job(ray_hit, make_triangle(F_ZERO, F_ONE, F_LARGEST), make_info(2), flat, 5, 1'b0);
    check("overflowing scale", 128'(job.status), 128'(MODEL_JOB_SPECIAL));
    job = model_job(make_ray(F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ONE), triangle, make_info(2), flat, 5, 1'b0);
    check("zero direction", 128'(job.status), 128'(MODEL_JOB_SPECIAL));

    // missing and short pyramids
    job = model_job(ray_miss, triangle, make_info(2), flat, MODEL_NO_PYRAMID, 1'b0);
    check("no pyramid", {61'(job.leaf_mask[3:0]), job.status}, {61'hffff, MODEL_JOB_PYRAMID});
    job = model_job(ray_miss, triangle, make_info(2), flat, 4, 1'b0);
    check("short pyramid", 128'(job.status), 128'(MODEL_JOB_PYRAMID));
    job = model_job(ray_miss, triangle, make_info(3), flat, 85, 1'b0);
    check("long pyramid", 128'(job.status), 128'(MODEL_JOB_NORMAL));
  endtask

  function automatic logic [31:0] fp32_of_fixed(longint value, int point);
    longint magnitude = value < 0 ? -value : value;
    int top = 0;
    if (magnitude == 0)
      return 32'd0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    if (top > 23)
      $fatal(1, "test input %0d is not exact in FP32", value);
    return {value < 0, 8'(127 + top - point), 23'((magnitude << (23 - top)) & 64'h7fffff)};
  endfunction

  function automatic longint random_between(int low, int high);
    return longint'(low) + longint'(int'($urandom % (high - low + 1)));
  endfunction

  // random triangles, rays through a random point (u, v) of the base triangle at t = 1, zero minimum
  // heights. Whatever the rounding, the micro-triangle that holds the point must survive. Positions are
  // in units of 2^-14, so every input is exact in FP32.
  task automatic test_random_hits();
    model_pyramid_t pyramid;
    model_job_t job;
    int wrong = 0;

    for (int trial = 0; trial < 200; trial++) begin
      longint vertex [3][3];
      longint point [3];
      longint direction [3];
      logic [639:0] record;
      logic [255:0] ray;
      int levels;
      int cells;
      longint a;
      longint b;
      logic found;
      logic missed;

      levels = 1 + int'($urandom % 4);
      cells = 1 << levels;
      a = random_between(0, 64);
      b = random_between(0, 64 - int'(a));
      found = 1'b0;
      missed = 1'b0;

      for (int k = 0; k < 3; k++) begin
        vertex[0][k] = random_between(-2048, 2048) * 64;
        vertex[1][k] = vertex[0][k] + random_between(-2048, 2048) * 64;
        vertex[2][k] = vertex[0][k] + random_between(-2048, 2048) * 64;
        point[k] = vertex[0][k] + a * (vertex[1][k] - vertex[0][k]) / 64 + b * (vertex[2][k] - vertex[0][k]) / 64;
        direction[k] = random_between(-256, 256) * 256;
      end
      if (direction[0] == 0 && direction[1] == 0 && direction[2] == 0)
        direction[2] = 256;

      record = '0;
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 3; k++) begin
          record[96 * i + 32 * k +: 32] = fp32_of_fixed(vertex[i][k], 14);
          record[288 + 96 * i + 32 * k +: 32] = fp32_of_fixed(random_between(-64, 64), 6);
        end
      end
      record[607:576] = fp32_of_fixed(random_between(0, 64), 6);
      ray = {8'd0, RAY_ID, F_TWO, fp32_of_fixed(direction[2], 14), fp32_of_fixed(direction[1], 14),
             fp32_of_fixed(direction[0], 14), fp32_of_fixed(point[2] - direction[2], 14),
             fp32_of_fixed(point[1] - direction[1], 14), fp32_of_fixed(point[0] - direction[0], 14)};
      for (int p = 0; p < 85; p++) begin
        pyramid[p] = '0;
        for (int c = 0; c < 4; c++)
          pyramid[p][22 * c + 11 +: 11] = 11'($urandom);
      end

      // every micro-triangle that holds the point, in units of 1/64
      job = model_job(ray, record, make_info(levels), pyramid, 85, 1'b0);
      for (int p = ((1 << (2 * levels - 2)) - 1) / 3; p < ((1 << (2 * levels)) - 1) / 3; p++) begin
        for (int c = 0; c < 4; c++) begin
          int level;
          int node_i;
          int node_j;
          logic inverted;
          int corner_u [3];
          int corner_v [3];
          model_node(4 * p + 1 + c, level, node_i, node_j, inverted);
          triangle_corners(node_i, node_j, inverted, corner_u, corner_v);
          for (int k = 0; k < 3; k++) begin
            corner_u[k] = corner_u[k] * 64 / cells;
            corner_v[k] = corner_v[k] * 64 / cells;
          end
          if (contains(corner_u, corner_v, int'(a), int'(b))) begin
            found = 1'b1;
            missed = missed | !job.leaf_mask[p - ((1 << (2 * levels - 2)) - 1) / 3][c];
          end
        end
      end
      if (job.status != MODEL_JOB_NORMAL || !found || missed) begin
        wrong++;
        $display("FAIL random hit %0d: status %0d, levels %0d, u %0d/64, v %0d/64", trial, job.status, levels, a, b);
      end
    end
    check("random hits", 128'(wrong), 128'd0);
  endtask

  initial begin
    test_primitives();
    test_random();
    test_tree();
    test_ray_words();
    test_jobs();
    test_random_hits();
    if (failures != 0)
      $fatal(1, "model test: %0d of %0d checks failed", failures, checks);
    $display("model test: %0d checks passed", checks);
    $finish;
  end

endmodule
