module dsc_sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [6:0]           stall_threshold,

  input  logic                 root_valid,
  output logic                 root_ready,
  input  logic [2:0]           root_context,
  input  logic [1:0]           root_levels,
  input  logic [1:0]           root_mode,
  input  logic                 root_bank,

  output logic [1:0]           bank_read_enable,
  output logic [7:0]           bank_read_address,
  output logic                 bank_read_select,

  output logic                 parent_valid,
  output logic                 parent_phase,
  output logic [1:0]           parent_level,
  output logic [2:0]           parent_cell_i,
  output logic [2:0]           parent_cell_j,
  output logic                 parent_inverted,
  output logic [1:0]           parent_mode,
  output logic [2:0]           parent_context,
  output logic [7:0][7:0]      parent_context_select,
  output logic                 stall,
  output logic                 stall_next,
  input  logic [LANES-1:0]     survive,

  input  logic                 leaf_read_enable,
  input  logic [6:0]           leaf_read_address,
  output dsc_pkg::leaf_entry_t leaf_read_entry,
  output logic                 leaf_available,

  input  logic                 release_valid,
  input  logic [1:0]           release_levels,

  output logic                 parent_event
);

  import dsc_pkg::*;

  typedef struct packed {
    logic [1:0] levels;
    logic [1:0] mode;
    logic bank;
    logic [2:0] ctx;
  } root_entry_t;

  typedef struct packed {
    parent_tag_t tag;
    logic [1:0] bank_enable;
    logic [6:0] address;
  } issue_t;

  typedef struct packed {
    logic valid;
    logic work_write;
    logic leaf_write;
    logic [WORK_WIDTH-1:0] data;
  } result_t;

  // stall compare and the sequencer's own stall register
  logic [6:0] threshold;
  logic [7:0] leaf_occupancy;
  logic leaf_write_fire;

  always_ff @(posedge clk) begin
    threshold <= stall_threshold;
  end

  assign stall_next = leaf_occupancy >= {1'b0, threshold};

  // admission has its own copy, so the root queue and the reservation see few loads on it
  logic admission_stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
      admission_stall <= 1'b0;
    end else begin
      stall <= stall_next;
      admission_stall <= stall_next;
    end
  end

  // leaf queue occupancy, written under the stall and read by the output stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      leaf_occupancy <= 8'd0;
    else
      leaf_occupancy <= leaf_occupancy + {7'd0, leaf_write_fire} - {7'd0, leaf_read_enable};
  end

  assign leaf_available = leaf_occupancy != 8'd0;

  // root queue
  root_entry_t root_push_entry;
  root_entry_t root_head;
  logic root_head_valid;
  logic admit;

  assign root_push_entry = '{levels: root_levels, mode: root_mode, bank: root_bank, ctx: root_context};

  dsc_sequencer_root_queue u_root_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push(root_valid && root_ready),
    .push_entry(root_push_entry),
    .ready(root_ready),
    .pop(admit),
    .head_valid(root_head_valid),
    .head_entry(root_head)
  );

  // work queue fetch
  logic work_read_enable;
  logic [6:0] work_read_address;
  logic [63:0] work_read_data;
  logic work_head_valid;
  work_entry_t work_head;
  logic [1:0] work_child;
  logic take_work;
  logic work_written;
  logic work_write_fire;

  dsc_sequencer_work_fetch u_work_fetch (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .stall(stall),
    .written(work_written),
    .read_enable(work_read_enable),
    .read_address(work_read_address),
    .read_data(work_read_data[WORK_WIDTH-1:0]),
    .head_valid(work_head_valid),
    .head(work_head),
    .head_child(work_child),
    .take(take_work)
  );

  // work-queue reservation; admit is late, so both sums are formed ahead of it
  logic [7:0] reservation_free;
  logic [7:0] reservation_returned;
  logic [7:0] reservation_taken;
  logic [4:0] root_need;

  assign root_need = level_offset(root_head.levels);
  assign reservation_returned = reservation_free + (release_valid ? {3'd0, level_offset(release_levels)} : 8'd0);
  assign reservation_taken = reservation_returned - {3'd0, root_need};

  always_ff @(posedge clk) begin
    if (!reset_n)
      reservation_free <= 8'(QUEUE_DEPTH);
    else
      reservation_free <= admit ? reservation_taken : reservation_returned;
  end

  // issue order: the second phase of a two-lane parent, then work queue children, then a new root,
  // so that jobs in flight finish first and give back their contexts and reservations
  issue_t issue_stage;
  issue_t read_stage;
  issue_t next_issue;
  issue_t child_issue;
  issue_t root_issue;
  logic repeat_phase;
  logic issue_clk;
  logic read_clk;

  assign repeat_phase = LANES == 2 && issue_stage.tag.valid && !issue_stage.tag.phase;

  // the fetch and issue registers hold while stalled, but the root queue and the reservation do not
  assign take_work = !repeat_phase && work_head_valid;
  assign admit = !admission_stall && !repeat_phase && !work_head_valid && root_head_valid && reservation_free >= {3'd0, root_need};

  always_comb begin
    child_issue.tag.valid = 1'b1;
    child_issue.tag.phase = 1'b0;
    child_issue.tag.levels = work_head.levels;
    child_issue.tag.mode = work_head.mode;
    child_issue.tag.bank = work_head.bank;
    child_issue.tag.level = work_head.level + 2'd1;
    child_issue.tag.position = {work_head.position[3:0], work_child};
    child_issue.tag.ctx = work_head.ctx;
    child_issue.tag.cell_i = {work_head.cell_i[1:0], 1'b0};
    child_issue.tag.cell_j = {work_head.cell_j[1:0], 1'b0};
    case ({work_head.inverted, work_child})
      3'b0_00: child_issue.tag.inverted = 1'b0;
      3'b0_01: child_issue.tag.inverted = 1'b1;
      3'b0_10: begin
        child_issue.tag.cell_i[0] = 1'b1;
        child_issue.tag.inverted = 1'b0;
      end
      3'b0_11: begin
        child_issue.tag.cell_j[0] = 1'b1;
        child_issue.tag.inverted = 1'b0;
      end
      3'b1_00: begin
        child_issue.tag.cell_i[0] = 1'b1;
        child_issue.tag.cell_j[0] = 1'b1;
        child_issue.tag.inverted = 1'b1;
      end
      3'b1_01: begin
        child_issue.tag.cell_i[0] = 1'b1;
        child_issue.tag.cell_j[0] = 1'b1;
        child_issue.tag.inverted = 1'b0;
      end
      3'b1_10: begin
        child_issue.tag.cell_j[0] = 1'b1;
        child_issue.tag.inverted = 1'b1;
      end
      default: begin
        child_issue.tag.cell_i[0] = 1'b1;
        child_issue.tag.inverted = 1'b1;
      end
    endcase
    child_issue.bank_enable = work_head.mode == MODE_NORMAL ? {work_head.bank, !work_head.bank} : 2'b00;
    child_issue.address = work_head.child_address + {5'd0, work_child};
  end

  always_comb begin
    root_issue.tag.valid = 1'b1;
    root_issue.tag.phase = 1'b0;
    root_issue.tag.levels = root_head.levels;
    root_issue.tag.mode = root_head.mode;
    root_issue.tag.bank = root_head.bank;
    root_issue.tag.level = 2'd0;
    root_issue.tag.position = 6'd0;
    root_issue.tag.cell_i = 3'd0;
    root_issue.tag.cell_j = 3'd0;
    root_issue.tag.inverted = 1'b0;
    root_issue.tag.ctx = root_head.ctx;
    root_issue.bank_enable = root_head.mode == MODE_NORMAL ? {root_head.bank, !root_head.bank} : 2'b00;
    root_issue.address = 7'd0;
  end

  always_comb begin
    next_issue = issue_stage;
    if (repeat_phase) begin
      next_issue.tag.phase = 1'b1;
    end else if (take_work) begin
      next_issue = child_issue;
    end else if (admit) begin
      next_issue = root_issue;
    end else begin
      next_issue.tag.valid = 1'b0;
      next_issue.bank_enable = 2'b00;
    end
  end

  // issue stage, cycle 0 at the bank pins
  dsc_clock_gate u_issue_gate (
    .clk(clk),
    .enable(!reset_n || !stall),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_stage <= next_issue;
    if (!reset_n) begin
      issue_stage.tag.valid <= 1'b0;
      issue_stage.bank_enable <= 2'b00;
    end
  end

  // read stage, cycle 1: the read in flight
  dsc_clock_gate u_read_gate (
    .clk(clk),
    .enable(!reset_n || (!stall && (issue_stage.tag.valid || read_stage.tag.valid))),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage <= issue_stage;
    if (!reset_n) begin
      read_stage.tag.valid <= 1'b0;
      read_stage.bank_enable <= 2'b00;
    end
  end

  // while stalled the banks repeat the read in flight, so the word stays at their outputs
  assign bank_read_enable = stall ? read_stage.bank_enable : issue_stage.bank_enable;
  assign bank_read_address = {1'b0, stall ? read_stage.address : issue_stage.address};
  assign bank_read_select = read_stage.tag.bank;

  assign parent_valid = read_stage.tag.valid;
  assign parent_phase = read_stage.tag.phase;
  assign parent_level = read_stage.tag.level;
  assign parent_cell_i = read_stage.tag.cell_i;
  assign parent_cell_j = read_stage.tag.cell_j;
  assign parent_inverted = read_stage.tag.inverted;
  assign parent_mode = read_stage.tag.mode;
  assign parent_context = read_stage.tag.ctx;

  // At four lanes the context table's read port is steered by one-hot copies of the read
  // stage's context, one copy for each geometry field. Each copy is the decoded read stage
  // register, so it takes the same value in every cycle.
  if (LANES == 4) begin : g_context_select
    logic [7:0][7:0] select;

    always_ff @(posedge read_clk) begin
      for (int field = 0; field < 8; field++) begin
        select[field] <= 8'(1) << issue_stage.tag.ctx;
      end
    end

    assign parent_context_select = select;

    select_a: assert property (@(posedge clk) disable iff (!reset_n)
      read_stage.tag.valid |-> select == {8{8'(1) << read_stage.tag.ctx}});
  end else begin : g_context_index
    assign parent_context_select = '0;
  end

  // tags beside the parent stage and the lanes, cycles 2 to 9
  parent_tag_t tags [1:9];

  assign tags[1] = read_stage.tag;

  for (genvar k = 2; k <= 9; k++) begin : g_tag
    dsc_sequencer_tag_stage u_stage (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .stall(stall),
      .in_tag(tags[k-1]),
      .out_tag(tags[k])
    );
  end

  // survivors, cycle 9
  parent_tag_t done;
  logic complete;
  logic [3:0] mask;
  logic result_clk;

  assign done = tags[9];

  if (LANES == 4) begin : g_four_lanes
    assign complete = done.valid;
    assign mask = survive;
  end else begin : g_two_lanes
    logic [1:0] first_half;

    assign complete = done.valid && done.phase;
    assign mask = {survive, first_half};

    always_ff @(posedge result_clk) begin
      if (done.valid && !done.phase)
        first_half <= survive;
    end

    frozen_half_a: assert property (@(posedge clk) disable iff (!reset_n) stall |=> $stable(first_half));
  end

  // outstanding parents per job
  logic [7:0][6:0] outstanding;
  logic [7:0] outstanding_one;
  logic [7:0][6:0] outstanding_new;
  logic [6:0] change;
  logic [2:0] survivors;
  logic interior;
  logic last_parent;
  logic count_clk;

  assign interior = done.level != done.levels;
  assign survivors = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
  assign change = (interior ? {4'd0, survivors} : 7'd0) - 7'd1;
  assign last_parent = outstanding_one[done.ctx] && (!interior || mask == 4'd0);

  // every count forms its own sum, which keeps the context select out of the adder's path
  for (genvar e = 0; e < CONTEXTS; e++) begin : g_count
    assign outstanding_new[e] = outstanding[e] + change;
    assign outstanding_one[e] = outstanding[e] == 7'd1;
  end

  dsc_clock_gate u_count_gate (
    .clk(clk),
    .enable(!stall && (admit || complete)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int e = 0; e < CONTEXTS; e++) begin
      if (admit && root_head.ctx == 3'(e))
        outstanding[e] <= 7'd1;
      else if (complete && done.ctx == 3'(e))
        outstanding[e] <= outstanding_new[e];
    end
  end

  // queue entries
  work_entry_t work_entry;
  leaf_entry_t leaf_entry;
  result_t next_result;
  result_t result;
  logic [6:0] work_write_pointer;
  logic [6:0] leaf_write_pointer;
  logic has_children;

  always_comb begin
    work_entry.child_address = {2'd0, level_offset(done.level + 2'd1)} + {done.position[4:0], 2'b00};
    work_entry.mask = mask;
    work_entry.levels = done.levels;
    work_entry.mode = done.mode;
    work_entry.bank = done.bank;
    work_entry.level = done.level;
    work_entry.position = done.position;
    work_entry.cell_i = done.cell_i;
    work_entry.cell_j = done.cell_j;
    work_entry.inverted = done.inverted;
    work_entry.ctx = done.ctx;
  end

  // an interior parent that ends its job sends an empty end beat with index 0
  always_comb begin
    leaf_entry.last = last_parent;
    leaf_entry.mask = interior ? 4'd0 : mask;
    leaf_entry.index = interior ? 6'd0 : done.position;
    leaf_entry.ctx = done.ctx;
  end

  assign has_children = interior && mask != 4'd0;

  always_comb begin
    next_result.valid = complete;
    next_result.work_write = complete && has_children;
    next_result.leaf_write = complete && (last_parent || (!interior && mask != 4'd0));
    next_result.data = has_children ? work_entry : WORK_WIDTH'(leaf_entry);
  end

  // result stage, cycle 10 at the queue pins
  dsc_clock_gate u_result_gate (
    .clk(clk),
    .enable(!reset_n || (!stall && (done.valid || result.valid))),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= next_result;
    if (!reset_n) begin
      result.valid <= 1'b0;
      result.work_write <= 1'b0;
      result.leaf_write <= 1'b0;
      work_write_pointer <= 7'd0;
      leaf_write_pointer <= 7'd0;
    end else begin
      if (work_write_fire)
        work_write_pointer <= work_write_pointer + 7'd1;
      if (leaf_write_fire)
        leaf_write_pointer <= leaf_write_pointer + 7'd1;
    end
  end

  assign work_written = result.work_write;
  assign work_write_fire = result.work_write && !stall;
  assign leaf_write_fire = result.leaf_write && !stall;
  assign parent_event = result.valid && !stall;

  dsc_sram_queue u_work_queue (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(work_write_fire),
    .write_address(work_write_pointer),
    .write_data(64'(result.data)),
    .read_enable(work_read_enable),
    .read_address(work_read_address),
    .read_data(work_read_data)
  );

  logic [63:0] leaf_read_data;

  dsc_sram_queue u_leaf_queue (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(leaf_write_fire),
    .write_address(leaf_write_pointer),
    .write_data(64'(result.data[LEAF_WIDTH-1:0])),
    .read_enable(leaf_read_enable),
    .read_address(leaf_read_address),
    .read_data(leaf_read_data)
  );

  assign leaf_read_entry = leaf_read_data[LEAF_WIDTH-1:0];

  // the result stage drives the queue pins this many unstalled cycles after the issue, against a bound of 13
  localparam int RESULT_DELAY = LANES == 4 ? 10 : 11;

  bound_a: assert property (@(posedge issue_clk) disable iff (!reset_n)
    $past(issue_stage.tag.valid && !issue_stage.tag.phase, RESULT_DELAY) |->
      result.valid && result.data[2:0] == $past(issue_stage.tag.ctx, RESULT_DELAY));

  frozen_a: assert property (@(posedge clk) disable iff (!reset_n)
    stall |=> $stable({issue_stage, read_stage, result, work_write_pointer, leaf_write_pointer, outstanding}));
  stall_copy_a: assert property (@(posedge clk) disable iff (!reset_n) admission_stall == stall);

  leaf_overflow_a: assert property (@(posedge clk) disable iff (!reset_n) leaf_occupancy <= 8'(QUEUE_DEPTH));
  leaf_underflow_a: assert property (@(posedge clk) disable iff (!reset_n) leaf_read_enable |-> leaf_available);
  reservation_a: assert property (@(posedge clk) disable iff (!reset_n) reservation_free <= 8'(QUEUE_DEPTH));
  count_a: assert property (@(posedge clk) disable iff (!reset_n)
    complete && !stall |-> outstanding[done.ctx] != 7'd0 && !(admit && root_head.ctx == done.ctx));

endmodule
