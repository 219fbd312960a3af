module dsc_ray_setup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  input  logic         rb_read_request,
  input  logic [5:0]   rb_read_slot,
  output logic         rb_read_grant,
  output logic [255:0] rb_read_data,

  output logic         ray_queue_valid,
  output logic [5:0]   ray_queue_slot,
  input  logic         ray_queue_pop,

  input  logic         release_valid,
  input  logic [5:0]   release_slot,

  output logic         ray_accepted
);

  import dsc_fp_pkg::*;

  // a ray takes eight steps: step 0 converts, steps 1 to 6 issue the divisions and step 7 copies the
  // other fields into the word under assembly while the intake takes the next ray
  logic busy;
  logic [2:0] step;
  logic free_valid;
  logic [5:0] free_slot;
  logic accept;
  logic convert;
  logic issue;
  logic copy;

  assign ray_ready = (!busy || step == 3'd7) && free_valid;
  assign accept = ray_valid && ray_ready;
  assign convert = busy && step == 3'd0;
  assign issue = busy && step != 3'd0 && step != 3'd7;
  assign copy = busy && step == 3'd7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 3'd0;
      ray_accepted <= 1'b0;
    end else begin
      ray_accepted <= accept;
      if (accept) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        busy <= step != 3'd7;
        step <= step + 3'd1;
      end
    end
  end

  // slots
  dsc_ray_free_list u_free_list (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .allocate(accept),
    .release_valid(release_valid),
    .release_slot(release_slot)
  );

  // intake register
  logic intake_clk;
  logic [2:0][31:0] origin;
  logic [2:0][31:0] direction;
  logic [31:0] tmax;
  logic [23:0] ray_id;
  logic [5:0] slot;

  dsc_clock_gate u_intake_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    origin <= ray_data[95:0];
    direction <= ray_data[191:96];
    tmax <= ray_data[223:192];
    ray_id <= ray_data[247:224];
    slot <= free_slot;
  end

  // step 0: dominant axis and direction intervals
  logic [1:0] kz;
  logic one_over_zero;
  logic two_over_zero;
  logic two_over_one;

  assign one_over_zero = direction[1][30:0] > direction[0][30:0];
  assign two_over_zero = direction[2][30:0] > direction[0][30:0];
  assign two_over_one = direction[2][30:0] > direction[1][30:0];

  always_comb begin
    if (one_over_zero ? two_over_one : two_over_zero)
      kz = 2'd2;
    else
      kz = {1'b0, one_over_zero};
  end

  // a zero, subnormal or NaN component converts to an interval that holds zero, and any other to one on
  // the side of its sign, so both tests read the FP32 bits
  logic [2:0][37:0] direction_interval;
  logic [2:0] direction_negative;
  logic [2:0] direction_zero;

  for (genvar k = 0; k < 3; k++) begin : g_convert
    logic [18:0] lower;
    logic [18:0] upper;

    dsc_fp_convert u_convert (
      .value(direction[k]),
      .lower(lower),
      .upper(upper),
      .special()
    );

    assign direction_interval[k] = make_interval(lower, upper);
    assign direction_negative[k] = direction[k][31];
    assign direction_zero[k] = direction[k][30:23] == 8'd0
                               || (direction[k][30:23] == 8'hff && direction[k][22:0] != 23'd0);
  end

  logic axis_clk;
  logic [2:0][37:0] direction_held;
  logic [1:0] axis;
  logic divisor_negative;
  logic skip;

  dsc_clock_gate u_axis_gate (
    .clk(clk),
    .enable(convert),
    .test_enable(scan_en),
    .gated_clk(axis_clk)
  );

  always_ff @(posedge axis_clk) begin
    direction_held <= direction_interval;
    axis <= kz;
    divisor_negative <= direction_negative[kz];
    skip <= direction_zero[kz];
  end

  // steps 1 to 6: Sx, Sy and Sz, lower bound first, with the endpoints of the divide rule
  logic [2:0] index;
  logic lower_bound;
  logic [37:0] numerator;
  logic [37:0] divisor_interval;
  logic [18:0] dividend;
  logic [18:0] divisor;

  assign index = step - 3'd1;
  assign lower_bound = !index[0];

  always_comb begin
    case ({axis, index[2:1]})
      {2'd0, 2'd0}: numerator = direction_held[1];
      {2'd0, 2'd1}: numerator = direction_held[2];
      {2'd1, 2'd0}: numerator = direction_held[2];
      {2'd1, 2'd1}: numerator = direction_held[0];
      {2'd2, 2'd0}: numerator = direction_held[0];
      {2'd2, 2'd1}: numerator = direction_held[1];
      default: numerator = make_interval(FP_ONE, FP_ONE);
    endcase
  end

  always_comb begin
    case (axis)
      2'd0: divisor_interval = direction_held[0];
      2'd1: divisor_interval = direction_held[1];
      default: divisor_interval = direction_held[2];
    endcase
  end

  assign dividend = divisor_negative != lower_bound ? interval_lower(numerator) : interval_upper(numerator);
  assign divisor = is_negative(dividend) == lower_bound ? interval_lower(divisor_interval) : interval_upper(divisor_interval);

  logic quotient_valid;
  logic [2:0] quotient_index;
  logic [18:0] quotient;

  dsc_ray_divider u_divider (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(issue),
    .in_index(index),
    .in_skip(skip),
    .in_dividend(dividend),
    .in_divisor(divisor),
    .in_round_up(!lower_bound),
    .out_valid(quotient_valid),
    .out_index(quotient_index),
    .out_quotient(quotient)
  );

  // step 7: fields that need no divide
  logic [18:0] tmax_upper;
  logic input_special;

  dsc_fp_convert u_tmax_convert (
    .value(tmax),
    .lower(),
    .upper(tmax_upper),
    .special()
  );

  assign input_special = origin[0][30:23] == 8'hff || origin[1][30:23] == 8'hff || origin[2][30:23] == 8'hff
                         || direction[0][30:23] == 8'hff || direction[1][30:23] == 8'hff
                         || direction[2][30:23] == 8'hff || tmax[30:23] == 8'hff;

  // ray word under assembly, written before the quotients of the next ray arrive
  logic copy_clk;
  logic [95:0] word_origin;
  logic [18:0] word_tmax;
  logic [1:0] word_axis;
  logic [23:0] word_ray_id;
  logic [5:0] word_slot;

  dsc_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    word_origin <= origin;
    word_tmax <= tmax_upper;
    word_axis <= axis;
    word_ray_id <= ray_id;
    word_slot <= slot;
  end

  logic [5:0][18:0] word_shear;

  for (genvar q = 0; q < 6; q++) begin : g_quotient
    logic quotient_clk;
    logic [18:0] bound;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(quotient_valid && quotient_index == 3'(q)),
      .test_enable(scan_en),
      .gated_clk(quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
      bound <= quotient;
    end

    assign word_shear[q] = bound;
  end

  logic special_clk;
  logic word_special;

  dsc_clock_gate u_special_gate (
    .clk(clk),
    .enable(copy || quotient_valid),
    .test_enable(scan_en),
    .gated_clk(special_clk)
  );

  always_ff @(posedge special_clk) begin
    if (copy)
      word_special <= input_special || skip;
    else if (is_nonfinite(quotient))
      word_special <= 1'b1;
  end

  logic write_pending;

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pending <= 1'b0;
    else
      write_pending <= quotient_valid && quotient_index == 3'd5;
  end

  // ray buffer, the write goes first
  logic [255:0] word;

  assign word = {word_ray_id, word_special, word_axis, word_tmax, word_shear, word_origin};
  assign rb_read_grant = rb_read_request && !write_pending;

  dsc_sram_ray u_ray_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_pending || rb_read_request),
    .write(write_pending),
    .address(write_pending ? word_slot : rb_read_slot),
    .write_data(word),
    .read_data(rb_read_data)
  );

  // slots of the written rays, in arrival order
  dsc_ray_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(write_pending),
    .push_slot(word_slot),
    .head_valid(ray_queue_valid),
    .head_slot(ray_queue_slot),
    .pop(ray_queue_pop)
  );

endmodule
