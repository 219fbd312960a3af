`ifndef DSC_LANES
`define DSC_LANES 2
`endif

module dsc_culler #(
  parameter int LANES = `DSC_LANES
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic [31:0]  desc_info,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  cand_data,
  output logic         cand_end,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dsc_pkg::*;

  localparam int BUNDLE_WIDTH = dsc_fp_pkg::LANE_BUNDLE_WIDTH;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // registers and reset control
  logic core_reset_n;
  logic core_port_enable;
  logic [6:0] stall_threshold;
  logic accept_all;
  logic config_valid;
  logic [9:0] count_event;

  dsc_apb #(
    .LANES(LANES)
  ) u_apb (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_reset_n(core_reset_n),
    .core_port_enable(core_port_enable),
    .stall_threshold(stall_threshold),
    .accept_all(accept_all),
    .config_valid(config_valid),
    .count_event(count_event)
  );

  // ports close with the core reset, in the same cycle it is asserted
  logic ray_port_ready;
  logic desc_port_ready;
  logic fill_port_ready;
  logic cand_port_valid;

  assign ray_ready = ray_port_ready && core_port_enable;
  assign desc_ready = desc_port_ready && core_port_enable;
  assign fill_ready = fill_port_ready && core_port_enable;
  assign cand_valid = cand_port_valid && core_port_enable;

  // ray setup
  logic rb_read_request;
  logic [5:0] rb_read_slot;
  logic rb_read_grant;
  logic [255:0] rb_read_data;
  logic ray_queue_valid;
  logic [5:0] ray_queue_slot;
  logic ray_queue_pop;
  logic release_valid;
  logic [2:0] release_context;
  logic [5:0] release_slot;
  logic release_bank;
  logic [1:0] release_levels;
  logic ray_accepted;

  dsc_ray_setup u_ray_setup (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid && core_port_enable),
    .ray_ready(ray_port_ready),
    .ray_data(ray_data),
    .rb_read_request(rb_read_request),
    .rb_read_slot(rb_read_slot),
    .rb_read_grant(rb_read_grant),
    .rb_read_data(rb_read_data),
    .ray_queue_valid(ray_queue_valid),
    .ray_queue_slot(ray_queue_slot),
    .ray_queue_pop(ray_queue_pop),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .ray_accepted(ray_accepted)
  );

  // base setup
  logic ctx_free_valid;
  logic [2:0] ctx_free_index;
  logic ctx_allocate;
  logic ctx_write;
  logic [2:0] ctx_write_index;
  logic [CONTEXT_WIDTH-1:0] ctx_write_data;
  logic bank_loaded_valid;
  logic bank_loaded_index;
  logic [6:0] bank_loaded_words;
  logic bank_current_valid;
  logic bank_current_index;
  logic [6:0] bank_current_words;
  logic bank_bind;
  logic bank_count_up;
  logic bank_count_index;
  logic root_valid;
  logic root_ready;
  logic [2:0] root_context;
  logic [1:0] root_levels;
  logic [1:0] root_mode;
  logic root_bank;
  logic job_rejected;
  logic job_special;
  logic error_pyramid;
  logic error_framing;

  dsc_base_setup u_base_setup (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid && core_port_enable),
    .desc_ready(desc_port_ready),
    .desc_data(desc_data),
    .desc_info(desc_info),
    .ray_queue_valid(ray_queue_valid),
    .ray_queue_slot(ray_queue_slot),
    .ray_queue_pop(ray_queue_pop),
    .rb_read_request(rb_read_request),
    .rb_read_slot(rb_read_slot),
    .rb_read_grant(rb_read_grant),
    .rb_read_data(rb_read_data),
    .ctx_free_valid(ctx_free_valid),
    .ctx_free_index(ctx_free_index),
    .ctx_allocate(ctx_allocate),
    .ctx_write(ctx_write),
    .ctx_write_index(ctx_write_index),
    .ctx_write_data(ctx_write_data),
    .bank_loaded_valid(bank_loaded_valid),
    .bank_loaded_index(bank_loaded_index),
    .bank_loaded_words(bank_loaded_words),
    .bank_current_valid(bank_current_valid),
    .bank_current_index(bank_current_index),
    .bank_current_words(bank_current_words),
    .bank_bind(bank_bind),
    .bank_count_up(bank_count_up),
    .bank_count_index(bank_count_index),
    .root_valid(root_valid),
    .root_ready(root_ready),
    .root_context(root_context),
    .root_levels(root_levels),
    .root_mode(root_mode),
    .root_bank(root_bank),
    .accept_all(accept_all),
    .config_valid(config_valid),
    .job_rejected(job_rejected),
    .job_special(job_special),
    .error_pyramid(error_pyramid),
    .error_framing(error_framing)
  );

  // context table
  logic [2:0] parent_context;
  logic [7:0][7:0] parent_context_select;
  logic [37:0] context_p0x;
  logic [37:0] context_p0y;
  logic [37:0] context_e1x;
  logic [37:0] context_e1y;
  logic [37:0] context_e2x;
  logic [37:0] context_e2y;
  logic [37:0] context_dx;
  logic [37:0] context_dy;
  logic [2:0] output_context;
  logic [23:0] output_ray_id;
  logic [23:0] output_triangle_id;
  logic [5:0] output_slot;
  logic output_bank;
  logic [1:0] output_levels;

  dsc_context #(
    .LANES(LANES)
  ) u_context (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .ctx_free_valid(ctx_free_valid),
    .ctx_free_index(ctx_free_index),
    .ctx_allocate(ctx_allocate),
    .ctx_write(ctx_write),
    .ctx_write_index(ctx_write_index),
    .ctx_write_data(ctx_write_data),
    .release_valid(release_valid),
    .release_index(release_context),
    .read_a_index(parent_context),
    .read_a_select(parent_context_select),
    .read_a_p0x(context_p0x),
    .read_a_p0y(context_p0y),
    .read_a_e1x(context_e1x),
    .read_a_e1y(context_e1y),
    .read_a_e2x(context_e2x),
    .read_a_e2y(context_e2y),
    .read_a_dx(context_dx),
    .read_a_dy(context_dy),
    .read_b_index(output_context),
    .read_b_ray_id(output_ray_id),
    .read_b_triangle_id(output_triangle_id),
    .read_b_slot(output_slot),
    .read_b_bank(output_bank),
    .read_b_levels(output_levels)
  );

  // pyramid fill and banks
  logic [1:0] bank_read_enable;
  logic [7:0] bank_read_address;
  logic bank_read_select;
  logic [87:0] pyramid_word;
  logic fill_error;

  dsc_fill u_fill (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid && core_port_enable),
    .fill_ready(fill_port_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .bank_loaded_valid(bank_loaded_valid),
    .bank_loaded_index(bank_loaded_index),
    .bank_loaded_words(bank_loaded_words),
    .bank_current_valid(bank_current_valid),
    .bank_current_index(bank_current_index),
    .bank_current_words(bank_current_words),
    .bank_bind(bank_bind),
    .bank_count_up(bank_count_up),
    .bank_count_index(bank_count_index),
    .count_down(release_valid),
    .count_down_index(release_bank),
    .read_enable(bank_read_enable),
    .read_address(bank_read_address),
    .read_select(bank_read_select),
    .read_word(pyramid_word),
    .error_event(fill_error)
  );

  // sequencer
  logic parent_valid;
  logic parent_phase;
  logic [1:0] parent_level;
  logic [2:0] parent_cell_i;
  logic [2:0] parent_cell_j;
  logic parent_inverted;
  logic [1:0] parent_mode;
  logic stall;
  logic stall_next;
  logic [LANES-1:0] survive;
  logic leaf_read_enable;
  logic [6:0] leaf_read_address;
  leaf_entry_t leaf_read_entry;
  logic leaf_available;
  logic parent_event;

  dsc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .stall_threshold(stall_threshold),
    .root_valid(root_valid),
    .root_ready(root_ready),
    .root_context(root_context),
    .root_levels(root_levels),
    .root_mode(root_mode),
    .root_bank(root_bank),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_select(bank_read_select),
    .parent_valid(parent_valid),
    .parent_phase(parent_phase),
    .parent_level(parent_level),
    .parent_cell_i(parent_cell_i),
    .parent_cell_j(parent_cell_j),
    .parent_inverted(parent_inverted),
    .parent_mode(parent_mode),
    .parent_context(parent_context),
    .parent_context_select(parent_context_select),
    .stall(stall),
    .stall_next(stall_next),
    .survive(survive),
    .leaf_read_enable(leaf_read_enable),
    .leaf_read_address(leaf_read_address),
    .leaf_read_entry(leaf_read_entry),
    .leaf_available(leaf_available),
    .release_valid(release_valid),
    .release_levels(release_levels),
    .parent_event(parent_event)
  );

  // parent stage and lanes
  logic [LANES*BUNDLE_WIDTH-1:0] lane_bundle;

  dsc_parent #(
    .LANES(LANES)
  ) u_parent (
    .clk(clk_core),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(parent_valid),
    .in_phase(parent_phase),
    .in_level(parent_level),
    .in_cell_i(parent_cell_i),
    .in_cell_j(parent_cell_j),
    .in_inverted(parent_inverted),
    .in_mode(parent_mode),
    .in_word(pyramid_word),
    .in_p0x(context_p0x),
    .in_p0y(context_p0y),
    .in_e1x(context_e1x),
    .in_e1y(context_e1y),
    .in_e2x(context_e2x),
    .in_e2y(context_e2y),
    .in_dx(context_dx),
    .in_dy(context_dy),
    .lane_bundle(lane_bundle)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dsc_lane u_lane (
      .clk(clk_core),
      .scan_en(scan_en),
      .stall_next(stall_next),
      .in_bundle(lane_bundle[l*BUNDLE_WIDTH +: BUNDLE_WIDTH]),
      .survive(survive[l])
    );
  end

  // candidate port
  logic candidate_event;

  dsc_output u_output (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .cand_valid(cand_port_valid),
    .cand_ready(cand_ready && core_port_enable),
    .cand_data(cand_data),
    .cand_end(cand_end),
    .leaf_available(leaf_available),
    .leaf_read_enable(leaf_read_enable),
    .leaf_read_address(leaf_read_address),
    .leaf_read_entry(leaf_read_entry),
    .context_index(output_context),
    .context_ray_id(output_ray_id),
    .context_triangle_id(output_triangle_id),
    .context_slot(output_slot),
    .context_bank(output_bank),
    .context_levels(output_levels),
    .release_valid(release_valid),
    .release_context(release_context),
    .release_slot(release_slot),
    .release_bank(release_bank),
    .release_levels(release_levels),
    .candidate_event(candidate_event)
  );

  // event pulses for the counters
  assign count_event = {
    stall,
    fill_error,
    error_framing,
    error_pyramid,
    job_special,
    job_rejected,
    candidate_event,
    parent_event,
    ray_accepted,
    release_valid
  };

endmodule
