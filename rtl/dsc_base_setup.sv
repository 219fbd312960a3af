module dsc_base_setup (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [127:0]                      desc_data,
  input  logic [31:0]                       desc_info,

  input  logic                              ray_queue_valid,
  input  logic [5:0]                        ray_queue_slot,
  output logic                              ray_queue_pop,

  output logic                              rb_read_request,
  output logic [5:0]                        rb_read_slot,
  input  logic                              rb_read_grant,
  input  logic [255:0]                      rb_read_data,

  input  logic                              ctx_free_valid,
  input  logic [2:0]                        ctx_free_index,
  output logic                              ctx_allocate,
  output logic                              ctx_write,
  output logic [2:0]                        ctx_write_index,
  output logic [dsc_pkg::CONTEXT_WIDTH-1:0] ctx_write_data,

  input  logic                              bank_loaded_valid,
  input  logic                              bank_loaded_index,
  input  logic [6:0]                        bank_loaded_words,
  input  logic                              bank_current_valid,
  input  logic                              bank_current_index,
  input  logic [6:0]                        bank_current_words,
  output logic                              bank_bind,
  output logic                              bank_count_up,
  output logic                              bank_count_index,

  output logic                              root_valid,
  input  logic                              root_ready,
  output logic [2:0]                        root_context,
  output logic [1:0]                        root_levels,
  output logic [1:0]                        root_mode,
  output logic                              root_bank,

  input  logic                              accept_all,
  input  logic                              config_valid,

  output logic                              job_rejected,
  output logic                              job_special,
  output logic                              error_pyramid,
  output logic                              error_framing
);

  import dsc_pkg::*;

  // descriptors
  logic record_valid;
  logic [639:0] record;
  logic [23:0] triangle_id;
  logic [1:0] levels;
  logic new_pyramid;
  logic start;
  logic record_reading;
  logic [2:0] record_item;
  logic hold;

  dsc_base_intake u_intake (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_info(desc_info),
    .record_valid(record_valid),
    .record(record),
    .triangle_id(triangle_id),
    .levels(levels),
    .new_pyramid(new_pyramid),
    .record_take(start),
    .record_reading(record_reading),
    .record_item(record_item),
    .hold(hold),
    .error_framing(error_framing)
  );

  // ray word of the next job, read once the running job is done with the last one
  typedef enum logic [1:0] {
    RAY_EMPTY,
    RAY_READING,
    RAY_HELD
  } ray_state_t;

  ray_state_t ray_state;
  logic ray_in_use;
  logic entry_open;
  logic [5:0] read_slot;

  assign rb_read_request = ray_queue_valid && ray_state == RAY_EMPTY && !ray_in_use;
  assign rb_read_slot = ray_queue_slot;
  assign ray_queue_pop = rb_read_grant;
  assign start = record_valid && ray_state != RAY_EMPTY && entry_open && !hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ray_state <= RAY_EMPTY;
    end else begin
      if (start)
        ray_state <= RAY_EMPTY;
      else if (rb_read_grant)
        ray_state <= RAY_READING;
      else if (ray_state == RAY_READING)
        ray_state <= RAY_HELD;
    end
  end

  logic slot_clk;

  dsc_clock_gate u_slot_gate (
    .clk(clk),
    .enable(rb_read_grant),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    read_slot <= ray_queue_slot;
  end

  // transform
  logic context_valid;
  logic admit;
  logic [303:0] context_geometry;
  logic [23:0] context_ray_id;
  logic [23:0] context_triangle_id;
  logic [5:0] context_slot;
  logic [1:0] context_levels;
  logic context_new_pyramid;
  logic context_special;
  logic context_out_of_range;

  dsc_base_transform u_transform (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .hold(hold),
    .start(start),
    .record(record),
    .triangle_id(triangle_id),
    .levels(levels),
    .new_pyramid(new_pyramid),
    .entry_open(entry_open),
    .record_reading(record_reading),
    .record_item(record_item),
    .ray_load(ray_state == RAY_READING),
    .ray_word(rb_read_data),
    .ray_slot(read_slot),
    .ray_in_use(ray_in_use),
    .context_valid(context_valid),
    .context_taken(admit),
    .context_geometry(context_geometry),
    .context_ray_id(context_ray_id),
    .context_triangle_id(context_triangle_id),
    .context_slot(context_slot),
    .context_levels(context_levels),
    .context_new_pyramid(context_new_pyramid),
    .context_special(context_special),
    .context_out_of_range(context_out_of_range)
  );

  // pyramid rule and mode
  logic [6:0] words_needed;
  logic [6:0] words_held;
  logic pyramid_error;
  logic [1:0] mode;

  always_comb begin
    case (context_levels)
      2'd0: words_needed = 7'd1;
      2'd1: words_needed = 7'd5;
      2'd2: words_needed = 7'd21;
      default: words_needed = 7'd85;
    endcase
  end

  assign words_held = context_new_pyramid ? bank_loaded_words : bank_current_words;
  assign pyramid_error = (!context_new_pyramid && !bank_current_valid) || words_held < words_needed;

  always_comb begin
    if (context_special || pyramid_error || accept_all)
      mode = MODE_ACCEPT_ALL;
    else if (context_out_of_range)
      mode = MODE_REJECT_ALL;
    else
      mode = MODE_NORMAL;
  end

  // admission
  // a job with no bank bound still counts on bank 0, because its end beat counts a bank down
  assign root_valid = context_valid && config_valid && ctx_free_valid && (!context_new_pyramid || bank_loaded_valid);
  assign admit = root_valid && root_ready;
  assign hold = context_valid && !admit;

  assign root_context = ctx_free_index;
  assign root_levels = context_levels;
  assign root_mode = mode;
  assign root_bank = context_new_pyramid ? bank_loaded_index : bank_current_index;

  assign ctx_allocate = admit;
  assign ctx_write = admit;
  assign ctx_write_index = ctx_free_index;
  assign bank_bind = admit && context_new_pyramid;
  assign bank_count_up = admit;
  assign bank_count_index = root_bank;

  always_comb begin
    ctx_write_data = '0;
    ctx_write_data[CTX_RAY_ID +: 24] = context_ray_id;
    ctx_write_data[CTX_TRIANGLE_ID +: 24] = context_triangle_id;
    ctx_write_data[CTX_SLOT +: 6] = context_slot;
    ctx_write_data[CTX_LEVELS +: 2] = context_levels;
    ctx_write_data[CTX_BANK] = root_bank;
    ctx_write_data[CTX_MODE +: 2] = mode;
    ctx_write_data[CONTEXT_WIDTH-1:CTX_P0X] = context_geometry;
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_rejected <= 1'b0;
      job_special <= 1'b0;
      error_pyramid <= 1'b0;
    end else begin
      job_rejected <= admit && mode == MODE_REJECT_ALL;
      job_special <= admit && context_special;
      error_pyramid <= admit && pyramid_error;
    end
  end

endmodule
