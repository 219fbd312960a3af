module dsc_context #(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  output logic                              ctx_free_valid,
  output logic [2:0]                        ctx_free_index,
  input  logic                              ctx_allocate,
  input  logic                              ctx_write,
  input  logic [2:0]                        ctx_write_index,
  input  logic [dsc_pkg::CONTEXT_WIDTH-1:0] ctx_write_data,
  input  logic                              release_valid,
  input  logic [2:0]                        release_index,

  input  logic [2:0]                        read_a_index,
  input  logic [7:0][7:0]                   read_a_select,
  output logic [37:0]                       read_a_p0x,
  output logic [37:0]                       read_a_p0y,
  output logic [37:0]                       read_a_e1x,
  output logic [37:0]                       read_a_e1y,
  output logic [37:0]                       read_a_e2x,
  output logic [37:0]                       read_a_e2y,
  output logic [37:0]                       read_a_dx,
  output logic [37:0]                       read_a_dy,

  input  logic [2:0]                        read_b_index,
  output logic [23:0]                       read_b_ray_id,
  output logic [23:0]                       read_b_triangle_id,
  output logic [5:0]                        read_b_slot,
  output logic                              read_b_bank,
  output logic [1:0]                        read_b_levels
);

  import dsc_pkg::*;

  // the mode field travels with the root entry, so only these parts are kept
  localparam int GEOMETRY_WIDTH = CONTEXT_WIDTH - CTX_P0X;
  localparam int JOB_WIDTH = CTX_MODE;

  logic [GEOMETRY_WIDTH-1:0] geometry [CONTEXTS];
  logic [JOB_WIDTH-1:0] job [CONTEXTS];
  logic [CONTEXTS-1:0] busy;

  // free list
  always_comb begin
    ctx_free_valid = 1'b0;
    ctx_free_index = 3'd0;
    for (int e = CONTEXTS - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        ctx_free_valid = 1'b1;
        ctx_free_index = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < CONTEXTS; e++) begin
        if (ctx_allocate && ctx_free_index == 3'(e))
          busy[e] <= 1'b1;
        else if (release_valid && release_index == 3'(e))
          busy[e] <= 1'b0;
      end
    end
  end

  // entries, one clock gate each
  for (genvar e = 0; e < CONTEXTS; e++) begin : g_entry
    logic entry_clk;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(ctx_write && ctx_write_index == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [GEOMETRY_WIDTH-1:0] entry_geometry;
    logic [JOB_WIDTH-1:0] entry_job;

    always_ff @(posedge entry_clk) begin
      entry_geometry <= ctx_write_data[CONTEXT_WIDTH-1:CTX_P0X];
      entry_job <= ctx_write_data[JOB_WIDTH-1:0];
    end

    assign geometry[e] = entry_geometry;
    assign job[e] = entry_job;
  end

  // port A, geometry for the parent stage
  logic [GEOMETRY_WIDTH-1:0] geometry_a;

  if (LANES == 4) begin : g_select
    always_comb begin
      geometry_a = '0;
      for (int field = 0; field < 8; field++) begin
        for (int e = 0; e < CONTEXTS; e++) begin
          if (read_a_select[field][e]) begin
            geometry_a[field * INTERVAL_WIDTH +: INTERVAL_WIDTH] |= geometry[e][field * INTERVAL_WIDTH +: INTERVAL_WIDTH];
          end
        end
      end
    end
  end else begin : g_index
    assign geometry_a = geometry[read_a_index];
  end
  assign read_a_p0x = geometry_a[CTX_P0X-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_p0y = geometry_a[CTX_P0Y-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_e1x = geometry_a[CTX_E1X-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_e1y = geometry_a[CTX_E1Y-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_e2x = geometry_a[CTX_E2X-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_e2y = geometry_a[CTX_E2Y-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_dx = geometry_a[CTX_DX-CTX_P0X +: INTERVAL_WIDTH];
  assign read_a_dy = geometry_a[CTX_DY-CTX_P0X +: INTERVAL_WIDTH];

  // port B, job fields for the output stage
  logic [JOB_WIDTH-1:0] job_b;

  assign job_b = job[read_b_index];
  assign read_b_ray_id = job_b[CTX_RAY_ID +: 24];
  assign read_b_triangle_id = job_b[CTX_TRIANGLE_ID +: 24];
  assign read_b_slot = job_b[CTX_SLOT +: 6];
  assign read_b_levels = job_b[CTX_LEVELS +: 2];
  assign read_b_bank = job_b[CTX_BANK];

  allocate_a: assert property (@(posedge clk) disable iff (!reset_n) ctx_allocate |-> ctx_free_valid);
  write_a: assert property (@(posedge clk) disable iff (!reset_n)
    ctx_write |-> (ctx_allocate && ctx_write_index == ctx_free_index) || busy[ctx_write_index]);
  release_a: assert property (@(posedge clk) disable iff (!reset_n) release_valid |-> busy[release_index]);

endmodule
