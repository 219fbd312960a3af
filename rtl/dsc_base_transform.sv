module dsc_base_transform (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         start,
  input  logic [639:0] record,
  input  logic [23:0]  triangle_id,
  input  logic [1:0]   levels,
  input  logic         new_pyramid,
  output logic         entry_open,
  output logic         record_reading,
  output logic [2:0]   record_item,

  input  logic         ray_load,
  input  logic [255:0] ray_word,
  input  logic [5:0]   ray_slot,
  output logic         ray_in_use,

  output logic         context_valid,
  input  logic         context_taken,
  output logic [303:0] context_geometry,
  output logic [23:0]  context_ray_id,
  output logic [23:0]  context_triangle_id,
  output logic [5:0]   context_slot,
  output logic [1:0]   context_levels,
  output logic         context_new_pyramid,
  output logic         context_special,
  output logic         context_out_of_range
);

  import dsc_fp_pkg::*;

  localparam int ADD_WIDTH = ADD_PARTIAL_WIDTH;
  localparam int MUL_WIDTH = MUL_PARTIAL_WIDTH;

  // a job is eight items, one a cycle, and every stage meets them at fixed offsets
  // an item is one axis of the three vertices up to A and one vertex from M2 on, and hold freezes all stages
  localparam logic [2:0] ITEM_T = 3'd6;
  localparam logic [2:0] ITEM_LAST = 3'd7;

  // component of an axis item, 0 to 2 for kx, ky, kz
  function automatic logic [1:0] product_component(input logic [2:0] item);
    case (item)
      3'd0, 3'd4: return 2'd2;
      3'd1, 3'd5: return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] sum_component(input logic [2:0] item);
    case (item)
      3'd0, 3'd3, 3'd6: return 2'd2;
      3'd1, 3'd4: return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic is_product_item(input logic [2:0] item);
    return item != 3'd3 && item != ITEM_LAST;
  endfunction

  function automatic logic [1:0] vertex_of(input logic [2:0] item);
    if (item < 3'd3)
      return item[1:0];
    else if (item < ITEM_T)
      return 2'(item - 3'd3);
    else
      return 2'd0;
  endfunction

  // the x, y or z axis that holds a component
  function automatic logic [1:0] axis_of(input logic [1:0] kz, input logic [1:0] component);
    case (component)
      2'd0: return kz == 2'd2 ? 2'd0 : kz + 2'd1;
      2'd1: return kz == 2'd0 ? 2'd2 : kz - 2'd1;
      default: return kz;
    endcase
  endfunction

  function automatic logic [31:0] pick(input logic [2:0][31:0] vector, input logic [1:0] axis);
    case (axis)
      2'd0: return vector[0];
      2'd1: return vector[1];
      default: return vector[2];
    endcase
  endfunction

  function automatic logic [37:0] pick_interval(input logic [2:0][37:0] vector, input logic [1:0] index);
    case (index)
      2'd0: return vector[0];
      2'd1: return vector[1];
      default: return vector[2];
    endcase
  endfunction

  function automatic logic [2:0][37:0] pick_vector(input logic [2:0][2:0][37:0] vectors, input logic [1:0] index);
    case (index)
      2'd0: return vectors[0];
      2'd1: return vectors[1];
      default: return vectors[2];
    endcase
  endfunction

  // x, y and z of one vector reordered to kx, ky, kz
  function automatic logic [2:0][31:0] reorder(input logic [2:0][31:0] vector, input logic [1:0] kz);
    case (kz)
      2'd0: return {vector[0], vector[2], vector[1]};
      2'd1: return {vector[1], vector[0], vector[2]};
      default: return {vector[2], vector[1], vector[0]};
    endcase
  endfunction

  // the least and greatest of the four endpoint products, valid because b (bias, scale or a shear
  // constant) never straddles zero
  function automatic logic [3:0][18:0] product_operands(input logic [37:0] a, input logic [37:0] b);
    logic b_negative;
    logic [18:0] lower_a;
    logic [18:0] upper_a;

    b_negative = is_negative(interval_lower(b));
    lower_a = b_negative ? interval_upper(a) : interval_lower(a);
    upper_a = b_negative ? interval_lower(a) : interval_upper(a);
    return {is_negative(upper_a) ? interval_lower(b) : interval_upper(b), upper_a,
            is_negative(lower_a) ? interval_upper(b) : interval_lower(b), lower_a};
  endfunction

  // the subtrahend of an interval subtraction, added bound by bound
  function automatic logic [37:0] subtrahend(input logic [37:0] value);
    return {~value[18], value[17:0], ~value[37], value[36:19]};
  endfunction

  // NaN bounds are left out of the compare, since any NaN here makes the job special
  function automatic logic [37:0] hull(input logic [37:0] a, input logic [37:0] b);
    logic lower_b;
    logic upper_b;

    lower_b = order_key(interval_lower(b)) < order_key(interval_lower(a));
    upper_b = order_key(interval_upper(a)) < order_key(interval_upper(b));
    return make_interval(lower_b ? interval_lower(b) : interval_lower(a), upper_b ? interval_upper(b) : interval_upper(a));
  endfunction

  function automatic logic nonfinite(input logic [37:0] value);
    return is_nonfinite(interval_lower(value)) || is_nonfinite(interval_upper(value));
  endfunction

  // entry
  logic entry_valid;
  logic [2:0] entry_item;

  assign entry_open = !entry_valid || entry_item == ITEM_LAST;
  assign ray_in_use = entry_valid && entry_item <= 3'd4;
  assign record_reading = entry_valid && entry_item < ITEM_LAST;
  assign record_item = entry_item;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_item <= 3'd0;
    end else if (!hold) begin
      if (start) begin
        entry_valid <= 1'b1;
        entry_item <= 3'd0;
      end else if (entry_valid) begin
        entry_valid <= entry_item != ITEM_LAST;
        entry_item <= entry_item + 3'd1;
      end
    end
  end

  // items in the stages behind the entry
  localparam int STAGES = 13;
  localparam int E = 1;
  localparam int M1_BACK = 2;
  localparam int A_FRONT = 3;
  localparam int A_BACK = 4;
  localparam int A_OUT = 5;
  localparam int M2_LOAD = 8;
  localparam int M2_FRONT = 9;
  localparam int M2_BACK = 10;
  localparam int A3_FRONT = 11;
  localparam int A3_BACK = 12;
  localparam int H = 13;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1][2:0] stage_item;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_item <= '0;
    end else if (!hold) begin
      stage_valid <= {stage_valid[STAGES-1:1], entry_valid};
      stage_item <= {stage_item[STAGES-1:1], entry_item};
    end
  end

  function automatic logic at_stage(input logic [STAGES:1] valid, input logic [STAGES:1][2:0] item, input int stage,
                                    input logic [2:0] first, input logic [2:0] last);
    return valid[stage] && item[stage] >= first && item[stage] <= last;
  endfunction

  // beat 0, d0 and the sideband are copied at the start, the rest of the descriptor is read in the
  // intake, which holds off the next one until these reads are done
  logic descriptor_clk;
  logic [127:0] job_first_beat;
  logic [95:0] job_direction_0;
  logic [639:0] job_record;
  logic [23:0] job_triangle_id;
  logic [1:0] job_levels;
  logic job_new_pyramid;

  dsc_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(start && !hold),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    job_first_beat <= record[127:0];
    job_direction_0 <= record[383:288];
    job_triangle_id <= triangle_id;
    job_levels <= levels;
    job_new_pyramid <= new_pyramid;
  end

  assign job_record = {record[639:384], job_direction_0, record[287:128], job_first_beat};

  logic ray_clk;
  logic [2:0][31:0] job_origin;
  logic [113:0] job_shear;
  logic [18:0] job_tmax;
  logic [1:0] job_kz;
  logic job_ray_special;
  logic [23:0] job_ray_id;
  logic [5:0] job_slot;

  dsc_clock_gate u_ray_gate (
    .clk(clk),
    .enable(ray_load),
    .test_enable(scan_en),
    .gated_clk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    job_origin <= ray_word[95:0];
    job_shear <= ray_word[209:96];
    job_tmax <= ray_word[228:210];
    job_kz <= ray_word[230:229];
    job_ray_special <= ray_word[231];
    job_ray_id <= ray_word[255:232];
    job_slot <= ray_slot;
  end

  // axis order and origin
  logic axis_clk;
  logic [1:0] kz;
  logic [2:0][31:0] origin_ordered;
  logic [2:0][37:0] origin_subtrahend;

  assign origin_ordered = reorder(job_origin, job_kz);

  dsc_clock_gate u_axis_gate (
    .clk(clk),
    .enable(entry_valid && entry_item == 3'd0 && !hold),
    .test_enable(scan_en),
    .gated_clk(axis_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_origin
    logic [18:0] lower;
    logic [18:0] upper;

    dsc_fp_convert u_convert (
      .value(origin_ordered[k]),
      .lower(lower),
      .upper(upper),
      .special()
    );

    always_ff @(posedge axis_clk) begin
      origin_subtrahend[k] <= subtrahend(make_interval(lower, upper));
    end
  end

  always_ff @(posedge axis_clk) begin
    kz <= job_kz;
  end

  // the ray word may be replaced from item 5 on and T reads Sz fourteen cycles after the start, so the
  // fields used late pass two registers
  typedef struct packed {
    logic [113:0] shear;
    logic [18:0] tmax;
    logic special;
    logic [23:0] ray_id;
    logic [5:0] slot;
    logic [23:0] triangle_id;
    logic [1:0] levels;
    logic new_pyramid;
  } late_t;

  logic record_nonfinite;
  late_t late_next;
  late_t late;
  late_t later;

  always_comb begin
    record_nonfinite = 1'b0;
    for (int v = 0; v < 20; v++) begin
      if (job_record[32 * v + 23 +: 8] == 8'hff)
        record_nonfinite = 1'b1;
    end
  end

  assign late_next.shear = job_shear;
  assign late_next.tmax = job_tmax;
  assign late_next.special = job_ray_special || record_nonfinite;
  assign late_next.ray_id = job_ray_id;
  assign late_next.slot = job_slot;
  assign late_next.triangle_id = job_triangle_id;
  assign late_next.levels = job_levels;
  assign late_next.new_pyramid = job_new_pyramid;

  logic late_clk;
  logic later_clk;

  dsc_clock_gate u_late_gate (
    .clk(clk),
    .enable(entry_valid && entry_item == 3'd4 && !hold),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  dsc_clock_gate u_later_gate (
    .clk(clk),
    .enable(entry_valid && entry_item == ITEM_LAST && !hold),
    .test_enable(scan_en),
    .gated_clk(later_clk)
  );

  always_ff @(posedge late_clk) begin
    late <= late_next;
  end

  always_ff @(posedge later_clk) begin
    later <= late;
  end

  logic [37:0] shear_x;
  logic [37:0] shear_y;
  logic [37:0] shear_z;

  assign shear_x = later.shear[37:0];
  assign shear_y = later.shear[75:38];
  assign shear_z = later.shear[113:76];

  // entry: p = bias * d or w = scale * d
  logic [1:0] entry_axis;
  logic [31:0] entry_factor;
  logic [37:0] factor_interval;
  logic [2:0][3:0][18:0] entry_operands;

  assign entry_axis = axis_of(entry_item == 3'd0 ? job_kz : kz, product_component(entry_item));
  assign entry_factor = entry_item < 3'd3 ? job_record[639:608] : job_record[607:576];

  dsc_fp_convert u_factor_convert (
    .value(entry_factor),
    .lower(factor_interval[18:0]),
    .upper(factor_interval[37:19]),
    .special()
  );

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic [18:0] lower;
    logic [18:0] upper;

    dsc_fp_convert u_convert (
      .value(pick(job_record[288 + 96 * i +: 96], entry_axis)),
      .lower(lower),
      .upper(upper),
      .special()
    );

    assign entry_operands[i] = product_operands(make_interval(lower, upper), factor_interval);
  end

  logic e_clk;
  logic [2:0][3:0][18:0] e_operands;

  dsc_clock_gate u_e_gate (
    .clk(clk),
    .enable(entry_valid && is_product_item(entry_item) && !hold),
    .test_enable(scan_en),
    .gated_clk(e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_operands <= entry_operands;
  end

  // M1
  logic [5:0][MUL_WIDTH-1:0] m1_partial_next;

  for (genvar u = 0; u < 6; u++) begin : g_m1_front
    dsc_fp_mul_product u_product (
      .a(e_operands[u / 2][2 * (u % 2)]),
      .b(e_operands[u / 2][2 * (u % 2) + 1]),
      .partial(m1_partial_next[u])
    );
  end

  logic m1_clk;
  logic [5:0][MUL_WIDTH-1:0] m1_partial;

  dsc_clock_gate u_m1_gate (
    .clk(clk),
    .enable(stage_valid[E] && is_product_item(stage_item[E]) && !hold),
    .test_enable(scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_partial <= m1_partial_next;
  end

  logic [2:0][37:0] m1_product;

  for (genvar u = 0; u < 6; u++) begin : g_m1_back
    dsc_fp_mul_round u_round (
      .partial(m1_partial[u]),
      .round_up(1'(u % 2)),
      .product(m1_product[u / 2][19 * (u % 2) +: 19])
    );
  end

  // w by component
  logic [2:0] m1_item;
  logic [2:0][2:0][37:0] w;

  assign m1_item = stage_item[M1_BACK];

  for (genvar c = 0; c < 3; c++) begin : g_w
    logic w_clk;
    logic [2:0][37:0] component;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(at_stage(stage_valid, stage_item, M1_BACK, 3'd4, ITEM_T) && product_component(m1_item) == 2'(c) && !hold),
      .test_enable(scan_en),
      .gated_clk(w_clk)
    );

    always_ff @(posedge w_clk) begin
      component <= m1_product;
    end

    assign w[c] = component;
  end

  // A operands: s = v + p, q = s - o with the s of item n - 3, z' = q[kz] + w[kz]
  logic [2:0][37:0] vertex_interval;
  logic [2:0][2:0][37:0] sum;

  for (genvar i = 0; i < 3; i++) begin : g_vertex
    dsc_fp_convert u_convert (
      .value(pick(job_record[96 * i +: 96], axis_of(kz, product_component(m1_item)))),
      .lower(vertex_interval[i][18:0]),
      .upper(vertex_interval[i][37:19]),
      .special()
    );
  end

  logic a_in_clk;
  logic [2:0][37:0] a_left;
  logic [2:0][37:0] a_right;

  dsc_clock_gate u_a_in_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, M1_BACK, 3'd0, ITEM_T) && !hold),
    .test_enable(scan_en),
    .gated_clk(a_in_clk)
  );

  always_ff @(posedge a_in_clk) begin
    if (m1_item < 3'd3) begin
      a_left <= vertex_interval;
      a_right <= m1_product;
    end else if (m1_item < ITEM_T) begin
      a_left <= pick_vector(sum, sum_component(m1_item));
      a_right <= {3{pick_interval(origin_subtrahend, sum_component(m1_item))}};
    end else begin
      a_left <= sum[2];
      a_right <= w[2];
    end
  end

  // A
  logic [5:0][ADD_WIDTH-1:0] a_partial_next;

  for (genvar u = 0; u < 6; u++) begin : g_a_front
    dsc_fp_add_align u_align (
      .a(a_left[u / 2][19 * (u % 2) +: 19]),
      .b(a_right[u / 2][19 * (u % 2) +: 19]),
      .partial(a_partial_next[u])
    );
  end

  logic a_partial_clk;
  logic [5:0][ADD_WIDTH-1:0] a_partial;

  dsc_clock_gate u_a_partial_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, A_FRONT, 3'd0, ITEM_T) && !hold),
    .test_enable(scan_en),
    .gated_clk(a_partial_clk)
  );

  always_ff @(posedge a_partial_clk) begin
    a_partial <= a_partial_next;
  end

  logic [2:0][37:0] a_sum;

  for (genvar u = 0; u < 6; u++) begin : g_a_back
    dsc_fp_add_round u_round (
      .partial(a_partial[u]),
      .round_up(1'(u % 2)),
      .sum(a_sum[u / 2][19 * (u % 2) +: 19])
    );
  end

  logic [2:0] a_item;

  assign a_item = stage_item[A_BACK];

  for (genvar c = 0; c < 3; c++) begin : g_sum
    logic sum_clk;
    logic [2:0][37:0] component;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(at_stage(stage_valid, stage_item, A_BACK, 3'd0, ITEM_T) && sum_component(a_item) == 2'(c) && !hold),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      component <= a_sum;
    end

    assign sum[c] = component;
  end

  // depth hull, one compare a cycle
  logic depth_partial_clk;
  logic depth_clk;
  logic [37:0] depth_partial;
  logic [37:0] depth;
  logic depth_z_pass;

  assign depth_z_pass = at_stage(stage_valid, stage_item, A_OUT, ITEM_T, ITEM_T);

  dsc_clock_gate u_depth_partial_gate (
    .clk(clk),
    .enable((at_stage(stage_valid, stage_item, A_OUT, 3'd4, 3'd4) || depth_z_pass) && !hold),
    .test_enable(scan_en),
    .gated_clk(depth_partial_clk)
  );

  dsc_clock_gate u_depth_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, A_OUT, ITEM_T, ITEM_LAST) && !hold),
    .test_enable(scan_en),
    .gated_clk(depth_clk)
  );

  always_ff @(posedge depth_partial_clk) begin
    if (depth_z_pass)
      depth_partial <= hull(sum[2][1], sum[2][2]);
    else
      depth_partial <= hull(hull(sum[2][0], sum[2][1]), sum[2][2]);
  end

  always_ff @(posedge depth_clk) begin
    if (depth_z_pass)
      depth <= hull(depth_partial, sum[2][0]);
    else
      depth <= hull(depth, depth_partial);
  end

  // w, q and z' checks
  logic [2:0][37:0] a_checked;
  logic early_clk;
  logic early_special;
  logic early_start;
  logic w_check;
  logic a_check;

  assign early_start = at_stage(stage_valid, stage_item, M1_BACK, 3'd4, 3'd4);
  assign w_check = at_stage(stage_valid, stage_item, M1_BACK, 3'd4, ITEM_T);
  assign a_check = at_stage(stage_valid, stage_item, A_OUT, 3'd3, ITEM_T);
  assign a_checked = pick_vector(sum, sum_component(stage_item[A_OUT]));

  dsc_clock_gate u_early_gate (
    .clk(clk),
    .enable((w_check || a_check) && !hold),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_special <= (early_special && !early_start)
                     || (w_check && (nonfinite(m1_product[0]) || nonfinite(m1_product[1]) || nonfinite(m1_product[2])))
                     || (a_check && (nonfinite(a_checked[0]) || nonfinite(a_checked[1]) || nonfinite(a_checked[2])));
  end

  // M2 operands
  logic [2:0] m2_load_item;
  logic [1:0] m2_load_vertex;
  logic [37:0] m2_factor;

  assign m2_load_item = stage_item[M2_LOAD];
  assign m2_load_vertex = vertex_of(m2_load_item);

  always_comb begin
    if (m2_load_item < 3'd3)
      m2_factor = pick_interval(sum[2], m2_load_vertex);
    else if (m2_load_item < ITEM_T)
      m2_factor = pick_interval(w[2], m2_load_vertex);
    else
      m2_factor = depth;
  end

  logic m2_in_clk;
  logic [3:0][18:0] m2_x_operands;
  logic [3:0][18:0] m2_y_operands;
  logic [18:0] m2_in_tmax;

  dsc_clock_gate u_m2_in_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, M2_LOAD, 3'd0, ITEM_T) && !hold),
    .test_enable(scan_en),
    .gated_clk(m2_in_clk)
  );

  always_ff @(posedge m2_in_clk) begin
    m2_x_operands <= product_operands(m2_factor, m2_load_item == ITEM_T ? shear_z : shear_x);
    m2_y_operands <= product_operands(m2_factor, shear_y);
    m2_in_tmax <= later.tmax;
  end

  // M2
  logic [3:0][MUL_WIDTH-1:0] m2_partial_next;

  for (genvar u = 0; u < 4; u++) begin : g_m2_front
    dsc_fp_mul_product u_product (
      .a(u < 2 ? m2_x_operands[2 * (u % 2)] : m2_y_operands[2 * (u % 2)]),
      .b(u < 2 ? m2_x_operands[2 * (u % 2) + 1] : m2_y_operands[2 * (u % 2) + 1]),
      .partial(m2_partial_next[u])
    );
  end

  logic m2_partial_clk;
  logic [3:0][MUL_WIDTH-1:0] m2_partial;
  logic [18:0] m2_tmax;

  dsc_clock_gate u_m2_partial_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, M2_FRONT, 3'd0, ITEM_T) && !hold),
    .test_enable(scan_en),
    .gated_clk(m2_partial_clk)
  );

  always_ff @(posedge m2_partial_clk) begin
    m2_partial <= m2_partial_next;
    m2_tmax <= m2_in_tmax;
  end

  logic [1:0][37:0] m2_product;

  for (genvar u = 0; u < 4; u++) begin : g_m2_back
    dsc_fp_mul_round u_round (
      .partial(m2_partial[u]),
      .round_up(1'(u % 2)),
      .product(m2_product[u / 2][19 * (u % 2) +: 19])
    );
  end

  // range test
  logic range_clk;
  logic [37:0] range_t;
  logic [18:0] range_tmax;

  dsc_clock_gate u_range_gate (
    .clk(clk),
    .enable(at_stage(stage_valid, stage_item, M2_BACK, ITEM_T, ITEM_T) && !hold),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_t <= m2_product[0];
    range_tmax <= m2_tmax;
  end

  // A3 operands: x, y, dx, dy, then E1 and E2 from the context
  logic [2:0] a3_load_item;
  logic [1:0] a3_load_vertex;
  logic [37:0] context_p0x;
  logic [37:0] context_p0y;
  logic [37:0] context_e1x;
  logic [37:0] context_e1y;
  logic [37:0] context_e2x;
  logic [37:0] context_e2y;

  assign a3_load_item = stage_item[M2_BACK];
  assign a3_load_vertex = vertex_of(a3_load_item);

  logic a3_in_clk;
  logic [1:0][37:0] a3_left;
  logic [1:0][37:0] a3_right;

  dsc_clock_gate u_a3_in_gate (
    .clk(clk),
    .enable(stage_valid[M2_BACK] && !hold),
    .test_enable(scan_en),
    .gated_clk(a3_in_clk)
  );

  always_ff @(posedge a3_in_clk) begin
    if (a3_load_item < 3'd3) begin
      a3_left <= {pick_interval(sum[1], a3_load_vertex), pick_interval(sum[0], a3_load_vertex)};
      a3_right <= {subtrahend(m2_product[1]), subtrahend(m2_product[0])};
    end else if (a3_load_item < ITEM_T) begin
      a3_left <= {pick_interval(w[1], a3_load_vertex), pick_interval(w[0], a3_load_vertex)};
      a3_right <= {subtrahend(m2_product[1]), subtrahend(m2_product[0])};
    end else if (a3_load_item == ITEM_T) begin
      a3_left <= {context_e1y, context_e1x};
      a3_right <= {subtrahend(context_p0y), subtrahend(context_p0x)};
    end else begin
      a3_left <= {context_e2y, context_e2x};
      a3_right <= {subtrahend(context_p0y), subtrahend(context_p0x)};
    end
  end

  // A3
  logic [3:0][ADD_WIDTH-1:0] a3_partial_next;

  for (genvar u = 0; u < 4; u++) begin : g_a3_front
    dsc_fp_add_align u_align (
      .a(a3_left[u / 2][19 * (u % 2) +: 19]),
      .b(a3_right[u / 2][19 * (u % 2) +: 19]),
      .partial(a3_partial_next[u])
    );
  end

  logic a3_partial_clk;
  logic [3:0][ADD_WIDTH-1:0] a3_partial;

  dsc_clock_gate u_a3_partial_gate (
    .clk(clk),
    .enable(stage_valid[A3_FRONT] && !hold),
    .test_enable(scan_en),
    .gated_clk(a3_partial_clk)
  );

  always_ff @(posedge a3_partial_clk) begin
    a3_partial <= a3_partial_next;
  end

  logic [1:0][37:0] a3_sum;

  for (genvar u = 0; u < 4; u++) begin : g_a3_back
    dsc_fp_add_round u_round (
      .partial(a3_partial[u]),
      .round_up(1'(u % 2)),
      .sum(a3_sum[u / 2][19 * (u % 2) +: 19])
    );
  end

  logic h_clk;
  logic [1:0][37:0] h_result;

  dsc_clock_gate u_h_gate (
    .clk(clk),
    .enable(stage_valid[A3_BACK] && !hold),
    .test_enable(scan_en),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_result <= a3_sum;
  end

  // context, with x1 and x2 parked in the E1 and E2 fields until items 6 and 7 replace them
  logic [2:0] h_item;
  logic h_valid;

  assign h_item = stage_item[H];
  assign h_valid = stage_valid[H] && !hold;

  logic p0_clk;
  logic e1_clk;
  logic e2_clk;
  logic direction_clk;

  dsc_clock_gate u_p0_gate (
    .clk(clk),
    .enable(h_valid && h_item == 3'd0),
    .test_enable(scan_en),
    .gated_clk(p0_clk)
  );

  dsc_clock_gate u_e1_gate (
    .clk(clk),
    .enable(h_valid && (h_item == 3'd1 || h_item == ITEM_T)),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  dsc_clock_gate u_e2_gate (
    .clk(clk),
    .enable(h_valid && (h_item == 3'd2 || h_item == ITEM_LAST)),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  dsc_clock_gate u_direction_gate (
    .clk(clk),
    .enable(h_valid && h_item >= 3'd3 && h_item < ITEM_T),
    .test_enable(scan_en),
    .gated_clk(direction_clk)
  );

  logic [37:0] context_dx;
  logic [37:0] context_dy;

  always_ff @(posedge p0_clk) begin
    context_p0x <= h_result[0];
    context_p0y <= h_result[1];
    context_ray_id <= later.ray_id;
    context_triangle_id <= later.triangle_id;
    context_slot <= later.slot;
    context_levels <= later.levels;
    context_new_pyramid <= later.new_pyramid;
  end

  always_ff @(posedge e1_clk) begin
    context_e1x <= h_result[0];
    context_e1y <= h_result[1];
  end

  always_ff @(posedge e2_clk) begin
    context_e2x <= h_result[0];
    context_e2y <= h_result[1];
  end

  always_ff @(posedge direction_clk) begin
    if (h_item == 3'd3) begin
      context_dx <= h_result[0];
      context_dy <= h_result[1];
    end else begin
      context_dx <= hull(context_dx, h_result[0]);
      context_dy <= hull(context_dy, h_result[1]);
    end
  end

  assign context_geometry = {context_dy, context_dx, context_e2y, context_e2x, context_e1y, context_e1x,
                             context_p0y, context_p0x};

  // job flags
  logic range_valid;
  logic h_nonfinite;
  logic flag_clk;

  assign range_valid = at_stage(stage_valid, stage_item, A3_FRONT, ITEM_T, ITEM_T) && !hold;
  assign h_nonfinite = nonfinite(h_result[0]) || nonfinite(h_result[1]);

  dsc_clock_gate u_flag_gate (
    .clk(clk),
    .enable(h_valid || range_valid),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (h_valid && h_item == 3'd0)
      context_special <= later.special || early_special || h_nonfinite;
    else
      context_special <= context_special || (h_valid && h_nonfinite) || (range_valid && nonfinite(range_t));
    if (range_valid)
      context_out_of_range <= is_negative(interval_upper(range_t)) || less_than(range_tmax, interval_lower(range_t));
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      context_valid <= 1'b0;
    else if (h_valid && h_item == ITEM_LAST)
      context_valid <= 1'b1;
    else if (context_taken)
      context_valid <= 1'b0;
  end

endmodule
