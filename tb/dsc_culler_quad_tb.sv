`timescale 1ns/1ps

module dsc_culler_quad_tb;

  import dsc_model_pkg::*;
  import dsc_culler_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
  localparam logic [31:0] PARAMS_FOUR_LANES = 32'h0004_0084;

  // A work-queue entry is written in cycle 10 after its parent's issue, read in 11 and valid in 12.
  // It lands in the fetch register in cycle 13, so its first child drives the bank pins in cycle 14.
  localparam int LOOP_CYCLES = 14;

  string test_name = "schedule";
  int unsigned seed = 1;
  real period_ns = 0.909;
  real drive_ns = 0.27;
  real watchdog_ns = 60000.0;

  scoreboard board = new();

  // clocks
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  longint core_cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = $floor(period_ns * 300.0) / 1000.0;
    forever begin
      #(high_ns);
      clk_core = 1'b1;
      #(period_ns - high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_apb = ~clk_apb;
      #5.0;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // dut
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [255:0] ray_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic [31:0] desc_info = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic fill_last = 1'b0;
  logic cand_valid;
  logic cand_ready = 1'b0;
  logic [63:0] cand_data;
  logic cand_end;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dsc_culler dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_info(desc_info),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .cand_end(cand_end),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    board.summary();
    $display("FIGURE cycles %0d", core_cycle);
    if (board.error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, first at %s", board.error_count, board.first_error);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // APB master, one access at a time from the test sequence
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge clk_apb);
    #2.0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : random_word();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #2.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 500);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      board.fail($sformatf("APB access to %s not completed after 500 cycles", board.register_name(address)));
      error = 1'b1;
    end
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
    if (error)
      board.fail($sformatf("read of %s completed with pslverr", board.register_name(address)));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error)
      board.fail($sformatf("write of %h to %s completed with pslverr", value, board.register_name(address)));
    if (address == REG_CONTROL)
      board.accept_all_setting = value[0];
  endtask

  task automatic wait_configured(string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, status);
      tries++;
    end while (status[1:0] != 2'b00 && tries < 100);
    if (status[1:0] != 2'b00)
      board.fail($sformatf("%s: STATUS stays 0x%h", where, status));
  endtask

  // Releases fall between clock edges, one at a falling clk_apb and one at a falling clk_core.
  task automatic power_on();
    logic [31:0] value;
    #0.1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(100.0);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    #(random_real(0.0, 20.0));
    @(negedge clk_core);
    rst_core_n = 1'b1;
    apb_read(REG_ID, value);
    if (value !== ID_VALUE)
      board.fail($sformatf("ID reads %h", value));
    apb_read(REG_PARAMS, value);
    board.lanes = int'(value[3:0]);
    if (value !== PARAMS_FOUR_LANES) begin
      board.fail($sformatf("PARAMS reads %h (LANES %0d), expected %h for four lanes", value, value[3:0],
                           PARAMS_FOUR_LANES));
      finish_run();
    end
    wait_configured("power-on");
    @(posedge clk_core);
    #(drive_ns);
    cand_ready = 1'b1;
  endtask

  // fill source, words offered back to back from the scoreboard's queue
  int pyramids_loaded = 0;

  initial begin
    bit accepted;
    logic [128:0] word;
    forever begin
      @(posedge clk_core);
      accepted = rst_core_n && fill_valid && fill_ready;
      if (accepted) begin
        word = board.fill_queue.pop_front();
        if (word[128])
          pyramids_loaded++;
      end
      #(drive_ns);
      if (accepted)
        fill_valid = 1'b0;
      if (!fill_valid) begin
        if (board.fill_queue.size() > 0) begin
          fill_valid = 1'b1;
          {fill_last, fill_data} = board.fill_queue[0];
        end else begin
          fill_last = 1'b0;
          fill_data = random_bits128();
        end
      end
    end
  end

  // ray and descriptor, sent one job at a time from the test sequence
  task automatic send_ray();
    @(posedge clk_core);
    #(drive_ns);
    ray_valid = 1'b1;
    ray_data = board.ray_queue.pop_front();
    do
      @(posedge clk_core);
    while (ray_ready !== 1'b1);
    board.rays_seen++;
    #(drive_ns);
    ray_valid = 1'b0;
    ray_data = random_bits256();
  endtask

  task automatic send_descriptor(output longint last_cycle);
    logic [160:0] beat;
    job_entry job;
    @(posedge clk_core);
    do begin
      beat = board.desc_queue.pop_front();
      #(drive_ns);
      desc_valid = 1'b1;
      {desc_info, desc_data} = beat[159:0];
      do
        @(posedge clk_core);
      while (desc_ready !== 1'b1);
    end while (!beat[160]);
    job = board.descriptor_jobs.pop_front();
    job.descriptor_cycle = core_cycle;
    last_cycle = core_cycle;
    #(drive_ns);
    desc_valid = 1'b0;
    desc_info = random_word();
    desc_data = random_bits128();
  endtask

  // issue schedule of one job running alone
  class job_plan;
    int ray_id;
    int levels;
    int parents;
    int end_time;
    int beat_time [int];
    longint descriptor_cycle;
    bit offset_known;
    longint offset;
    bit late;
  endclass

  job_plan plans [int];

  // Parents leave in breadth-first order, the order in which their entries were written, and
  // the children of one entry in index order. Each issue takes the next cycle that has a child
  // ready, so one parent goes out per cycle whenever the queue holds one.
  function automatic job_plan plan_job(job_entry job, pyramid_entry pyramid);
    job_plan plan;
    int pending [85];
    int ready_cycle [85];
    int head;
    int tail;
    int previous;
    int first_leaf;
    int parent;
    int issue;
    int level;
    int cell_i;
    int cell_j;
    logic inverted;
    logic [3:0] mask;

    plan = new();
    plan.ray_id = int'(job.result.ray_id);
    plan.levels = job.levels;
    plan.offset_known = 1'b0;
    plan.late = 1'b0;
    first_leaf = parents_of(job.levels - 1);
    pending[0] = 0;
    ready_cycle[0] = 0;
    head = 0;
    tail = 1;
    previous = -1;
    while (head < tail) begin
      parent = pending[head];
      issue = (ready_cycle[head] > previous + 1) ? ready_cycle[head] : previous + 1;
      previous = issue;
      model_node(parent, level, cell_i, cell_j, inverted);
      if (job.result.mode == MODEL_MODE_ACCEPT_ALL)
        mask = 4'hf;
      else if (job.result.mode == MODEL_MODE_REJECT_ALL)
        mask = 4'h0;
      else
        mask = parent_mask(job.result, pyramid.words[parent], level, cell_i, cell_j, inverted);
      if (level < job.levels - 1) begin
        for (int c = 0; c < 4; c++) begin
          if (mask[c]) begin
            pending[tail] = 4 * parent + 1 + c;
            ready_cycle[tail] = issue + LOOP_CYCLES;
            tail++;
          end
        end
      end else begin
        if (mask != job.result.leaf_mask[parent - first_leaf])
          board.fail($sformatf("testbench: plan of ray %0d disagrees with the model at parent %0d", plan.ray_id,
                               parent));
        if (mask != 4'd0)
          plan.beat_time[parent - first_leaf] = issue;
      end
      head++;
    end
    plan.parents = tail;
    plan.end_time = previous;
    if (tail != int'(job.result.parents_tested))
      board.fail($sformatf("testbench: plan of ray %0d has %0d parents, the model %0d", plan.ray_id, tail,
                           job.result.parents_tested));
    return plan;
  endfunction

  // Every beat of a job must leave a fixed number of cycles after its parent's planned issue, the
  // number that the job's first beat shows. Counted from the last descriptor beat it must also be the
  // same for every job, because the ray is set up long before and the block is otherwise idle.
  int timed_beats = 0;
  int timed_jobs = 0;
  int lead_first = -1;
  int lead_min = 1 << 30;
  int lead_max = -1;

  function automatic void check_timing(logic [63:0] beat, logic last, longint cycle);
    job_plan plan;
    int ray_id;
    int index;
    int due;
    ray_id = int'(beat[23:0]);
    if (!plans.exists(ray_id))
      return;
    plan = plans[ray_id];
    index = int'(beat[53:48]);
    if (last)
      due = plan.end_time;
    else if (plan.beat_time.exists(index))
      due = plan.beat_time[index];
    else
      return;
    if (last && beat[57:54] != 4'd0 && plan.beat_time.exists(index) && plan.beat_time[index] != due)
      board.fail($sformatf("ray %0d: end beat carries leaf-level parent %0d, which is not the last parent issued",
                           ray_id, index));
    timed_beats++;
    if (!plan.offset_known) begin
      plan.offset = cycle - longint'(due);
      plan.offset_known = 1'b1;
    end else if (cycle - longint'(due) != plan.offset && !plan.late) begin
      plan.late = 1'b1;
      board.fail($sformatf("ray %0d (%0d levels, %0d parents): beat %h end %b in cycle %0d, planned for %0d at one parent per cycle and a %0d-cycle loop",
                           ray_id, plan.levels, plan.parents, beat, last, cycle, plan.offset + longint'(due),
                           LOOP_CYCLES));
    end
    if (last) begin
      int lead;
      lead = int'(plan.offset - plan.descriptor_cycle);
      timed_jobs++;
      if (lead_first < 0)
        lead_first = lead;
      else if (lead != lead_first)
        board.fail($sformatf("ray %0d (%0d levels, %0d parents): beats %0d cycles behind the plan from the last descriptor beat, %0d for the first job",
                             ray_id, plan.levels, plan.parents, lead, lead_first));
      if (lead < lead_min)
        lead_min = lead;
      if (lead > lead_max)
        lead_max = lead;
      plans.delete(ray_id);
    end
  endfunction

  // candidate sink and checks
  always @(posedge clk_core) begin
    board.cycle = core_cycle;
    if (rst_core_n && cand_valid === 1'b1 && cand_ready === 1'b1) begin
      check_timing(cand_data, cand_end, core_cycle);
      board.check_beat(cand_data, cand_end);
    end
  end

  // one job alone in the block
  task automatic run_alone(scene view, int levels, bit new_pyramid);
    job_entry job;
    job_plan plan;
    longint descriptor_cycle;
    int waited;
    if (new_pyramid) begin
      waited = 0;
      while (pyramids_loaded < board.flagged_count + 1) begin
        @(posedge clk_core);
        if (++waited > 5000) begin
          board.fail("pyramid not loaded after 5000 cycles");
          finish_run();
        end
      end
    end
    job = board.add_job(view, levels, new_pyramid);
    plan = plan_job(job, board.pyramids[board.bound_pyramid]);
    plans[plan.ray_id] = plan;
    send_ray();
    repeat (40)
      @(posedge clk_core);
    send_descriptor(descriptor_cycle);
    plan.descriptor_cycle = descriptor_cycle;
    waited = 0;
    while (board.jobs_open.size() > 0) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        board.fail($sformatf("ray %0d: job not ended after 5000 cycles", plan.ray_id));
        finish_run();
      end
    end
    repeat (4)
      @(posedge clk_core);
  endtask

  task automatic check_counters(string where);
    logic [11:0] address [5] = '{REG_JOBS, REG_RAYS, REG_PARENTS, REG_CANDIDATES, REG_JOBS_REJECTED};
    int expected [5];
    logic [31:0] value;
    expected = '{board.ends_seen, board.rays_seen, board.expected_parents, board.beats_seen,
                 board.expected_rejected};
    if (board.ends_seen != board.expected_jobs)
      board.fail($sformatf("%s: %0d jobs ended, %0d sent", where, board.ends_seen, board.expected_jobs));
    foreach (address[n]) begin
      apb_read(address[n], value);
      if (value != expected[n])
        board.fail($sformatf("%s: %s reads %0d, expected %0d", where, board.register_name(address[n]), value,
                             expected[n]));
    end
  endtask

  // Pyramids of several spreads and random ones, so parents keep from one to four children and
  // the work queue sees every mix of long and short entries.
  task automatic test_schedule();
    real spreads [4] = '{2.0, 1.0, 0.6, 3.0};
    for (int p = 0; p < 6; p++) begin
      if (p == 5)
        board.add_pyramid(build_pyramid(PYRAMID_RANDOM, MAX_WORDS, 0.0, 0));
      else
        board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, spreads[p % 4], 0));
      for (int n = 0; n < 8; n++)
        run_alone(build_scene(SCENE_HIT, random_real(0.2, 0.5), random_real(2.0, 4.0)), n < 6 ? 4 : 3, n == 0);
    end

    // accept-all entries of four children, and a rejected root
    apb_write(REG_CONTROL, 32'd1);
    run_alone(build_scene(SCENE_HIT, 0.4, 3.0), 3, 1'b0);
    run_alone(build_scene(SCENE_HIT, 0.4, 3.0), 4, 1'b0);
    apb_write(REG_CONTROL, 32'd0);
    run_alone(build_scene(SCENE_BEHIND, 0.3, 1.0), 4, 1'b0);

    $display("schedule: %0d beats timed in %0d jobs, %0d to %0d cycles behind the plan from the last descriptor beat",
             timed_beats, timed_jobs, lead_min, lead_max);
    $display("FIGURE schedule_lead_cycles %0d", lead_first);
    if (timed_jobs != board.expected_jobs)
      board.fail($sformatf("%0d of %0d jobs timed", timed_jobs, board.expected_jobs));
    check_counters("schedule");
  endtask

  // watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        board.fail($sformatf("watchdog after %0.0f ns, %0d jobs open, %0d ended", watchdog_ns,
                             board.jobs_open.size(), board.ends_seen));
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "schedule": test_schedule();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
