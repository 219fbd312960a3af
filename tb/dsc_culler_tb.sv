`timescale 1ns/1ps

module dsc_culler_tb;

  import dsc_model_pkg::*;
  import dsc_culler_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
  localparam int THRESHOLD_RESET = 112;
  localparam real RESET_MIN_NS = 44.0;

  string test_name = "random";
  int unsigned seed = 1;
  real period_ns = 0.909;
  real drive_ns = 0.27;
  real apb_drive_ns = 2.0;
  real watchdog_ns = 40000.0;
  int lanes = 2;

  scoreboard board = new();

  // clocks
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  real core_edge_ns = 0.0;
  real core_next_edge_ns = 0.0;
  real apb_edge_ns = 0.0;
  real apb_half_ns = 5.0;
  real apb_next_edge_ns = 0.0;
  longint core_cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = $floor(period_ns * 300.0) / 1000.0;
    core_next_edge_ns = high_ns;
    forever begin
      #(high_ns);
      clk_core = 1'b1;
      core_edge_ns = $realtime;
      core_next_edge_ns = core_edge_ns + period_ns - high_ns;
      #(period_ns - high_ns);
      clk_core = 1'b0;
      core_edge_ns = $realtime;
      core_next_edge_ns = core_edge_ns + high_ns;
    end
  end

  // The APB clock starts at a phase taken from the seed, so each seed meets the core clock differently.
  initial begin
    int unsigned phase_seed;
    real phase_ns;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase_ns = 0.5 + real'((phase_seed * 7919) % 900) / 100.0;
    apb_next_edge_ns = phase_ns;
    #(phase_ns);
    forever begin
      clk_apb = ~clk_apb;
      apb_edge_ns = $realtime;
      apb_next_edge_ns = apb_edge_ns + apb_half_ns;
      #(apb_half_ns);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  longint apb_cycle = 0;

  always @(posedge clk_apb)
    apb_cycle <= apb_cycle + 1;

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

  // stream sources
  int ray_gap = 0;
  int desc_gap = 0;
  bit desc_hold = 1'b0;
  int fill_gap = 0;
  int desc_beat_index = 0;
  int fill_words_in_pyramid = 0;
  int pyramids_loaded = 0;

  // candidate sink
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_HOLD = 3;
  int sink_mode = SINK_ALWAYS;
  int sink_percent = 100;
  int burst_low_max = 40;
  int burst_high_max = 20;

  function automatic void flush_core_side();
    board.flush();
    ray_valid = 1'b0;
    desc_valid = 1'b0;
    fill_valid = 1'b0;
    desc_beat_index = 0;
    fill_words_in_pyramid = 0;
    pyramids_loaded = 0;
  endfunction

  // ray source
  initial begin
    bit accepted;
    forever begin
      @(posedge clk_core);
      accepted = rst_core_n && ray_valid && ray_ready;
      if (accepted) begin
        void'(board.ray_queue.pop_front());
        board.rays_seen++;
      end
      #(drive_ns);
      if (accepted)
        ray_valid = 1'b0;
      if (!ray_valid) begin
        if (board.ray_queue.size() > 0 && !random_chance(ray_gap)) begin
          ray_valid = 1'b1;
          ray_data = board.ray_queue[0];
        end else begin
          ray_data = random_bits256();
        end
      end
    end
  end

  // ray intake times
  bit ray_times_kept = 1'b0;
  longint ray_accept_cycles [$];

  always @(posedge clk_core) begin
    if (ray_times_kept && rst_core_n && ray_valid === 1'b1 && ray_ready === 1'b1)
      ray_accept_cycles.push_back(core_cycle);
  end

  // descriptor source
  initial begin
    bit accepted;
    logic [160:0] beat;
    forever begin
      @(posedge clk_core);
      accepted = rst_core_n && desc_valid && desc_ready;
      if (accepted) begin
        beat = board.desc_queue.pop_front();
        desc_beat_index = beat[128] ? 1 : desc_beat_index + 1;
        if (beat[160]) begin
          job_entry job;
          job = board.descriptor_jobs.pop_front();
          job.descriptor_cycle = core_cycle;
          desc_beat_index = 0;
        end
      end
      #(drive_ns);
      if (accepted)
        desc_valid = 1'b0;
      if (!desc_valid) begin
        if (board.desc_queue.size() > 0 && !desc_hold && !random_chance(desc_gap)) begin
          desc_valid = 1'b1;
          {desc_info, desc_data} = board.desc_queue[0][159:0];
        end else begin
          desc_info = random_word();
          desc_data = random_bits128();
        end
      end
    end
  end

  // fill source
  initial begin
    bit accepted;
    logic [128:0] word;
    forever begin
      @(posedge clk_core);
      accepted = rst_core_n && fill_valid && fill_ready;
      if (accepted) begin
        word = board.fill_queue.pop_front();
        fill_words_in_pyramid = word[128] ? 0 : fill_words_in_pyramid + 1;
        if (word[128])
          pyramids_loaded++;
      end
      #(drive_ns);
      if (accepted)
        fill_valid = 1'b0;
      if (!fill_valid) begin
        if (board.fill_queue.size() > 0 && !random_chance(fill_gap)) begin
          fill_valid = 1'b1;
          {fill_last, fill_data} = board.fill_queue[0];
        end else begin
          fill_last = 1'b0;
          fill_data = random_bits128();
        end
      end
    end
  end

  // candidate sink
  initial begin
    int remaining;
    remaining = 0;
    forever begin
      @(posedge clk_core);
      #(drive_ns);
      case (sink_mode)
        SINK_ALWAYS:
          cand_ready = 1'b1;
        SINK_RANDOM:
          cand_ready = random_chance(sink_percent);
        SINK_BURSTS: begin
          if (remaining <= 0) begin
            cand_ready = ~cand_ready;
            remaining = cand_ready ? random_range(1, burst_high_max) : random_range(1, burst_low_max);
          end
          remaining--;
        end
        default:
          cand_ready = 1'b0;
      endcase
    end
  end

  // ports in reset
  always @(posedge clk_core) begin
    if (!rst_core_n && (ray_ready !== 1'b0 || desc_ready !== 1'b0 || fill_ready !== 1'b0 || cand_valid !== 1'b0))
      board.fail($sformatf("core in reset but ray_ready %b desc_ready %b fill_ready %b cand_valid %b",
                           ray_ready, desc_ready, fill_ready, cand_valid));
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n && apb_pready !== 1'b0)
      board.fail($sformatf("APB in reset but apb_pready is %b", apb_pready));
  end

  // stream handshakes and candidate scoreboard
  bit schedule_check = 1'b0;
  int cycles_since_core_release = 0;
  bit cand_waiting = 1'b0;
  logic [64:0] cand_waiting_beat = '0;

  always @(posedge clk_core) begin
    board.cycle = core_cycle;
    if (!rst_core_n) begin
      cycles_since_core_release = 0;
      cand_waiting = 1'b0;
    end else begin
      cycles_since_core_release++;
      if (cycles_since_core_release > 4) begin
        if ($isunknown({ray_ready, desc_ready, fill_ready, cand_valid}))
          board.fail($sformatf("unknown handshake: ray_ready %b desc_ready %b fill_ready %b cand_valid %b",
                               ray_ready, desc_ready, fill_ready, cand_valid));
      end
      if (cand_waiting && !(cand_valid === 1'b1 && {cand_end, cand_data} === cand_waiting_beat))
        board.fail($sformatf("candidate beat %h end %b changed before it was accepted (now valid %b, %h end %b)",
                             cand_waiting_beat[63:0], cand_waiting_beat[64], cand_valid, cand_data, cand_end));
      cand_waiting = cand_valid === 1'b1 && cand_ready === 1'b0;
      cand_waiting_beat = {cand_end, cand_data};
      if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
        if (schedule_check)
          check_schedule(cand_data, cand_end, core_cycle);
        board.check_beat(cand_data, cand_end);
      end
    end
  end

  // APB master
  bit apb_busy = 1'b0;

  // One master process drives the bus, so the transfer code exists once. A request that is not
  // aligned starts in the caller's time step, so one made as a reset ends puts the setup phase in
  // the first clk_apb cycle after it.
  bit apb_request_pending = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_aligned = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_aborted = 1'b0;
  longint apb_start_cycle = 0;
  real apb_start_ns = 0.0;

  initial begin
    int waited;
    forever begin
      wait (apb_request_pending);
      if (apb_request_aligned) begin
        @(posedge clk_apb);
        #(apb_drive_ns);
      end
      apb_response_aborted = 1'b0;
      apb_response_error = 1'b0;
      apb_response_data = '0;
      apb_start_cycle = core_cycle;
      apb_start_ns = $realtime;
      apb_paddr = apb_request_address;
      apb_pwrite = apb_request_write;
      apb_pwdata = apb_request_write ? apb_request_data : random_word();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(posedge clk_apb);
      #(apb_drive_ns);
      if (!rst_apb_n || !apb_psel) begin
        apb_response_aborted = 1'b1;
      end else begin
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge clk_apb);
          if (!rst_apb_n || !apb_psel) begin
            apb_response_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
            if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)))
              board.fail($sformatf("APB access to %s: unknown response %h slverr %b",
                                   board.register_name(apb_request_address), apb_prdata, apb_pslverr));
            break;
          end
          if (apb_pready !== 1'b0)
            board.fail($sformatf("apb_pready is %b", apb_pready));
          waited++;
          if (waited > 500) begin
            board.fail($sformatf("APB %s of %s not completed after 500 cycles", apb_request_write ? "write" : "read",
                                 board.register_name(apb_request_address)));
            finish_run();
          end
        end
        #(apb_drive_ns);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_request_pending = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit aligned, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    while (apb_busy)
      @(posedge clk_apb);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_aligned = aligned;
    apb_request_pending = 1'b1;
    wait (!apb_request_pending);
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b1, value, error, aborted);
    if (aborted)
      board.fail($sformatf("read of %s aborted", board.register_name(address)));
    if (error)
      board.fail($sformatf("read of %s completed with pslverr", board.register_name(address)));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, value, 1'b1, unused, error, aborted);
    if (aborted)
      board.fail($sformatf("write of %s aborted", board.register_name(address)));
    if (error)
      board.fail($sformatf("write of %h to %s completed with pslverr", value, board.register_name(address)));
    if (address == REG_CONTROL)
      board.accept_all_setting = value[0];
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      board.fail($sformatf("%s: %s reads %0d (0x%h), expected %0d", where, board.register_name(address), value, value,
                           expected));
  endtask

  task automatic set_control(bit accept_all);
    if (board.jobs_open.size() != 0)
      board.fail("testbench: CONTROL written with jobs open");
    apb_write(REG_CONTROL, {31'd0, accept_all});
  endtask

  // Cycles that belong to another slave on the bus, with apb_psel low while the address, direction,
  // data and enable change. Addresses cover this block's registers and counters.
  task automatic apb_other_slave(int cycles);
    logic [11:0] address [8] = '{REG_ID, REG_STALL_THRESHOLD, REG_CONTROL, REG_STATUS, REG_JOBS, REG_RAYS,
                                 REG_STALL_CYCLES, 12'h0f0};
    while (apb_busy)
      @(posedge clk_apb);
    apb_busy = 1'b1;
    repeat (cycles) begin
      apb_paddr = address[random_range(0, 7)];
      apb_pwrite = random_chance(50);
      apb_pwdata = random_word();
      apb_penable = random_chance(50);
      @(posedge clk_apb);
      #(apb_drive_ns);
    end
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // resets
  function automatic bit near_edge();
    real now;
    now = $realtime;
    return (now - core_edge_ns < 0.05) || (core_next_edge_ns - now < 0.05)
           || (now - apb_edge_ns < 0.05) || (apb_next_edge_ns - now < 0.05);
  endfunction

  task automatic settle_off_edges();
    while (near_edge())
      #0.05;
  endtask

  task automatic core_reset_assert();
    settle_off_edges();
    rst_core_n = 1'b0;
    flush_core_side();
    #0.001;
    if (ray_ready !== 1'b0 || desc_ready !== 1'b0 || fill_ready !== 1'b0 || cand_valid !== 1'b0)
      board.fail("stream ports not gated in the instant rst_core_n was asserted");
  endtask

  task automatic core_reset_release();
    settle_off_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    settle_off_edges();
    rst_apb_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    board.accept_all_setting = 1'b0;
  endtask

  task automatic apb_reset_release();
    settle_off_edges();
    rst_apb_n = 1'b1;
  endtask

  // Waits until the configuration transfer after a reset is done, so that jobs sent from here on
  // are admitted with the APB side's configuration.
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

  // Both resets fall just after time 0, so that reset logic sees an edge in a four-state start.
  task automatic power_on();
    logic [31:0] value;
    #0.1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(100.0 + random_real(0.0, 20.0));
    apb_reset_release();
    #(random_real(0.0, 20.0));
    core_reset_release();
    apb_read(REG_ID, value);
    if (value !== ID_VALUE)
      board.fail($sformatf("ID reads %h", value));
    apb_read(REG_PARAMS, value);
    lanes = int'(value[3:0]);
    if (lanes != 2 && lanes != 4) begin
      board.fail($sformatf("PARAMS reads %h, LANES %0d", value, lanes));
      lanes = 2;
    end
    board.lanes = lanes;
    if (value[11:4] != 8'd8 || value[19:12] != 8'd64)
      board.fail($sformatf("PARAMS reads %h, expected 8 contexts and 64 ray slots", value));
    wait_configured("power-on");
  endtask

  // waits and final checks
  task automatic wait_idle(int limit_cycles, string where);
    int waited;
    waited = 0;
    while (board.jobs_open.size() > 0 || board.ray_queue.size() > 0 || board.desc_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        board.fail($sformatf("%s: not idle after %0d cycles, %0d jobs open, queued %0d rays %0d beats %0d words",
                             where, limit_cycles, board.jobs_open.size(), board.ray_queue.size(),
                             board.desc_queue.size(), board.fill_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_ends(int count, int limit_cycles, string where);
    int waited;
    waited = 0;
    while (board.ends_seen < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        board.fail($sformatf("%s: %0d of %0d jobs ended after %0d cycles", where, board.ends_seen, count,
                             limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic check_counters(string where);
    logic [11:0] address [9] = '{REG_JOBS, REG_RAYS, REG_PARENTS, REG_CANDIDATES, REG_JOBS_REJECTED,
                                 REG_JOBS_SPECIAL, REG_ERR_PYRAMID, REG_ERR_FRAMING, REG_ERR_FILL};
    int low [9];
    int high [9];
    logic [31:0] value;
    low = '{board.ends_seen, board.rays_seen, board.expected_parents, board.beats_seen, board.expected_rejected,
            board.expected_special, board.expected_pyramid_low, board.expected_framing, board.expected_fill};
    high = low;
    high[6] = board.expected_pyramid_high;
    if (board.ends_seen != board.expected_jobs)
      board.fail($sformatf("%s: %0d jobs ended, %0d sent", where, board.ends_seen, board.expected_jobs));
    for (int n = 0; n < 9; n++) begin
      apb_read(address[n], value);
      if (value < low[n] || value > high[n])
        board.fail($sformatf("%s: %s reads %0d, expected %0d%s", where, board.register_name(address[n]), value, low[n],
                             high[n] != low[n] ? $sformatf(" to %0d", high[n]) : ""));
    end
  endtask

  task automatic check_idle(string where);
    logic [31:0] status;
    wait_idle(20000, where);
    repeat (32) begin
      @(posedge clk_core);
      if (cand_valid !== 1'b0)
        board.fail($sformatf("%s: cand_valid %b with every job ended", where, cand_valid));
    end
    if (ray_ready !== 1'b1 || desc_ready !== 1'b1)
      board.fail($sformatf("%s: idle but ray_ready %b desc_ready %b", where, ray_ready, desc_ready));
    if (board.fill_queue.size() != 0)
      board.fail($sformatf("%s: %0d fill words never accepted", where, board.fill_queue.size()));
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b00)
      board.fail($sformatf("%s: STATUS 0x%h when idle", where, status));
    check_counters(where);
  endtask

  function automatic void set_streams(int gap_percent);
    ray_gap = gap_percent;
    desc_gap = gap_percent;
    fill_gap = gap_percent;
  endfunction

  // stimulus helpers
  function automatic logic [31:0] special_value(int kind);
    logic sign;
    sign = random_chance(50);
    case (kind)
      0: return {sign, 31'd0};
      1: return {sign, 8'h00, 23'(random_range(1, 8388607))};
      2: return {sign, 8'hfe, 23'(random_word())};
      3: return {sign, 8'hff, 23'd0};
      default: return {sign, 8'hff, 23'(random_range(1, 8388607))};
    endcase
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_until_ray_accepted(string where);
    int previous;
    int waited;
    previous = board.rays_seen;
    waited = 0;
    while (board.rays_seen == previous) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        board.fail($sformatf("%s: no ray accepted", where));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_partial_descriptor(int beats, string where);
    int waited;
    waited = 0;
    while (desc_beat_index != beats) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        board.fail($sformatf("%s: no descriptor with %0d beats accepted", where, beats));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_pyramid_words(int words, string where);
    int waited;
    waited = 0;
    while (fill_words_in_pyramid < words) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        board.fail($sformatf("%s: no pyramid with %0d words accepted", where, words));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_candidate_held(int cycles, string where);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < cycles) begin
      @(posedge clk_core);
      held = (cand_valid === 1'b1 && cand_ready === 1'b0) ? held + 1 : 0;
      if (++waited > 20000) begin
        board.fail($sformatf("%s: no candidate beat held", where));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_inside_job(string where);
    int previous;
    int waited;
    waited = 0;
    do begin
      previous = board.beats_seen;
      while (board.beats_seen == previous) begin
        @(posedge clk_core);
        if (++waited > 20000) begin
          board.fail($sformatf("%s: no candidate beat inside a job", where));
          finish_run();
        end
      end
    end while (!board.last_beat_inside_job);
  endtask

  task automatic apb_read_timed(input logic [11:0] address, output logic [31:0] value, output longint cycle,
                                output real time_ns);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b1, value, error, aborted);
    cycle = apb_start_cycle;
    time_ns = apb_start_ns;
    if (error || aborted)
      board.fail($sformatf("timed read of %s failed", board.register_name(address)));
  endtask

  // Parents tested between two reads of PARENTS, over the core cycles between the reads.
  task automatic measure_window(input int first_end, input int last_end, input string name, output real figure);
    logic [31:0] parents_start;
    logic [31:0] parents_end;
    longint cycle_start;
    longint cycle_end;
    real start_ns;
    real end_ns;
    wait_ends(first_end, 40000, name);
    apb_read_timed(REG_PARENTS, parents_start, cycle_start, start_ns);
    wait_ends(last_end, 60000, name);
    apb_read_timed(REG_PARENTS, parents_end, cycle_end, end_ns);
    figure = 4.0 * real'(parents_end - parents_start) / (real'(lanes) * real'(cycle_end - cycle_start));
    $display("%s window: %0d parents in %0d cycles, %0.1f to %0.1f ns", name, parents_end - parents_start,
             cycle_end - cycle_start, start_ns, end_ns);
    $display("FIGURE %s_window_start_ns %0.1f", name, start_ns);
    $display("FIGURE %s_window_end_ns %0.1f", name, end_ns);
  endtask

  // Four-level pyramids, each reused by twelve descriptors, every ray hitting its base triangle.
  // Child ranges are 0.5 +- 2 * 2^-level of full scale and the ray leans 0.4 off the
  // displacement direction, which keeps about two children of a parent alive.
  localparam int WORKLOAD_PYRAMIDS = 4;
  localparam int WORKLOAD_REUSE = 12;
  localparam real WORKLOAD_SPREAD = 2.0;
  localparam real WORKLOAD_TILT = 0.4;
  localparam real WORKLOAD_SCALE = 3.5;

  task automatic test_workload();
    real figure;
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    for (int p = 0; p < WORKLOAD_PYRAMIDS; p++) begin
      board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, WORKLOAD_SPREAD, 0));
      for (int r = 0; r < WORKLOAD_REUSE; r++)
        void'(board.add_job(build_scene(SCENE_HIT, WORKLOAD_TILT, WORKLOAD_SCALE), 4, r == 0));
    end
    measure_window(6, WORKLOAD_PYRAMIDS * WORKLOAD_REUSE - 12, "workload", figure);
    check_idle("workload");
    $display("FIGURE child_tests_per_lane_cycle %0.3f", figure);
    $display("FIGURE survivors_per_parent %0.3f", board.survivors_per_parent());
    $display("FIGURE parents_per_job %0.1f", real'(board.expected_parents) / real'(board.expected_jobs));
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_random();
    bit done;
    apb_write(REG_STALL_THRESHOLD, 4);
    set_streams(30);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    done = 1'b0;
    fork
      begin
        board.add_mixed_jobs(60, 4, 25);
        wait_idle(60000, "random, first part");
        set_control(1'b1);
        board.add_mixed_jobs(12, 3, 30);
        wait_idle(60000, "random, accept-all part");
        set_control(1'b0);
        board.add_mixed_jobs(60, 4, 25);
        wait_idle(60000, "random, last part");
        done = 1'b1;
      end
      begin
        while (!done) begin
          logic [31:0] threshold;
          wait_cycles(random_range(200, 600));
          if (!done) begin
            threshold = random_range(1, 16);
            apb_write(REG_STALL_THRESHOLD, threshold);
            apb_expect(REG_STALL_THRESHOLD, threshold, "random");
          end
        end
      end
    join
    check_idle("random");
  endtask

  task automatic test_stall();
    logic [31:0] stall_cycles;
    logic [31:0] stall_after;
    bit done;
    int thresholds [6] = '{1, 2, 3, 5, 8, 127};
    apb_write(REG_STALL_THRESHOLD, 1);
    set_streams(0);
    sink_mode = SINK_BURSTS;
    burst_low_max = 60;
    burst_high_max = 12;
    // pairs of jobs per pyramid, so consecutive jobs sit in different banks
    for (int n = 0; n < 36; n++) begin
      if (n % 2 == 0)
        board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, random_real(1.0, 3.0), 0));
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.5), random_range(3, 4), n % 2 == 0));
    end
    done = 1'b0;
    fork
      begin
        wait_idle(80000, "stall");
        done = 1'b1;
      end
      begin
        for (int t = 1; !done; t++) begin
          wait_cycles(400);
          if (!done)
            apb_write(REG_STALL_THRESHOLD, thresholds[t % 6]);
        end
      end
    join
    apb_read(REG_STALL_CYCLES, stall_cycles);
    $display("stall cycles %0d", stall_cycles);
    if (stall_cycles == 0)
      board.fail("STALL_CYCLES is 0 after a run under back-pressure with threshold 1");
    sink_mode = SINK_ALWAYS;
    check_idle("stall");

    // threshold 1 without back-pressure: a leaf entry alone must assert the stall
    apb_write(REG_STALL_THRESHOLD, 1);
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.5, 0));
    for (int n = 0; n < 4; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 2, n == 0));
    wait_idle(20000, "stall, threshold 1 without back-pressure");
    apb_read(REG_STALL_CYCLES, stall_after);
    $display("stall cycles without back-pressure %0d", stall_after - stall_cycles);
    if (stall_after == stall_cycles)
      board.fail("no stall cycle from leaf entries with threshold 1 and cand_ready high");
    check_idle("stall, threshold 1 without back-pressure");
  endtask

  task automatic test_banks();
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    // four pyramids offered at once, so the second one loads and waits for its descriptor
    for (int p = 0; p < 4; p++)
      board.add_pyramid(build_pyramid(PYRAMID_RANDOM, 21, 0.0, 0));

    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b1));
    wait_idle(20000, "banks, first pyramid");
    wait_cycles(300);
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b0));
    wait_idle(20000, "banks, reuse after a gap");
    wait_cycles(300);
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 2, 1'b0));
    wait_idle(20000, "banks, second reuse");

    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b0));
    wait_idle(20000, "banks, second pyramid");
    wait_cycles(300);
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b0));
    wait_idle(20000, "banks, reuse of the second");

    // two flags back to back, the second waiting for a bank to drain
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 3, 1'b0));
    wait_idle(20000, "banks, back-to-back flags");
    wait_cycles(200);
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 2, 1'b0));
    wait_idle(20000, "banks, reuse of the fourth");

    // overlapping jobs on both banks
    board.bound_levels = 3;
    for (int n = 0; n < 24; n++) begin
      bit flag;
      flag = random_chance(35);
      if (flag)
        board.add_pyramid(build_pyramid(PYRAMID_RANDOM, 21, 0.0, 0));
      void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), random_range(1, 3), flag));
    end
    check_idle("banks");
    test_contexts_and_slots();
  endtask

  // Ten one-level jobs with the candidate port held, so eight take the contexts and two wait. Then
  // rays alone until every slot is taken, with the descriptors held back.
  task automatic test_contexts_and_slots();
    int parents_before;
    int rays_before;
    parents_before = board.expected_parents;
    sink_mode = SINK_HOLD;
    for (int n = 0; n < 10; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 1, 1'b0));
    wait_cycles(1000);
    apb_expect(REG_PARENTS, parents_before + 8, "ten one-level jobs, candidate port held");
    sink_mode = SINK_ALWAYS;
    wait_idle(20000, "contexts");

    desc_hold = 1'b1;
    rays_before = board.rays_seen;
    for (int n = 0; n < 65; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), random_range(1, 3), 1'b0));
    wait_cycles(1500);
    if (board.rays_seen - rays_before != 64)
      board.fail($sformatf("%0d rays accepted without descriptors, expected one per slot (64)",
                           board.rays_seen - rays_before));
    desc_hold = 1'b0;
    check_idle("contexts and slots");
  endtask

  // A ray from the origin along +kz with the local x, y and z of the vertices on kx, ky and kz. The
  // shear constants are then [0, 0] and Sz is [1, 1], so every setup value stays exact.
  function automatic scene axis_scene(int dominant, real local_vertex [3][3], real tmax);
    scene view;
    int axis [3];
    view = new();
    axis = '{(dominant + 1) % 3, (dominant + 2) % 3, dominant};
    for (int k = 0; k < 3; k++) begin
      view.origin[axis[k]] = 0.0;
      view.direction[axis[k]] = (k == 2) ? 1.0 : 0.0;
      for (int i = 0; i < 3; i++) begin
        view.vertex[i][axis[k]] = local_vertex[i][k];
        view.offset[i][axis[k]] = (k == 2) ? 1.0 : 0.0;
      end
    end
    view.scale = 1.0;
    view.bias = 0.0;
    view.tmax = tmax;
    return view;
  endfunction

  localparam int LOW_PYRAMIDS = 4;
  localparam int LOW_REUSE = 16;
  localparam real LOW_SPREAD = 0.5;
  localparam real LOW_TILT = 0.3;
  localparam real LOW_SCALE = 1.0;

  task automatic test_cull();
    int base_ends;
    int base_parents;
    int base_ends_seen;
    int base_mask_bits;
    int parents;
    int survivors;
    real figure;
    set_streams(10);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;

    // rejected at setup, more of them than contexts
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 0));
    for (int n = 0; n < 24; n++)
      void'(board.add_job(build_scene(n % 2 ? SCENE_BEYOND : SCENE_BEHIND, 0.3, 1.0), random_range(2, 4), n == 0));

    // culled at the root or at interior levels
    for (int n = 0; n < 12; n++)
      void'(board.add_job(build_scene(SCENE_FAR_MISS, 0.3, 1.0), random_range(3, 4), 1'b0));
    for (int n = 0; n < 12; n++)
      void'(board.add_job(build_scene(SCENE_NEAR_MISS, 0.3, 1.0), random_range(3, 4), 1'b0));
    wait_idle(40000, "cull, rejected and missed");
    check_counters("cull, rejected and missed");

    // centre hits on a flat map pass on only the micro-triangles around the hit
    board.add_pyramid(build_pyramid(PYRAMID_FLAT, MAX_WORDS, 0.0, 0));
    for (int n = 0; n < 8; n++) begin
      job_entry job;
      job = board.add_job(build_scene(SCENE_CENTROID, 0.2, 0.5), 4, n == 0);
      job.check_corners = 1'b1;
      if (job.open_beats.size() > 16)
        board.fail($sformatf("model passes %0d leaf beats for a centre hit on a flat map", job.open_beats.size()));
    end
    wait_idle(40000, "cull, flat map");

    // throughput at lower survival
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    base_ends = board.expected_jobs;
    base_parents = board.expected_parents;
    base_ends_seen = board.ends_seen;
    base_mask_bits = board.mask_bits_seen;
    for (int p = 0; p < LOW_PYRAMIDS; p++) begin
      board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, LOW_SPREAD, 0));
      for (int r = 0; r < LOW_REUSE; r++)
        void'(board.add_job(build_scene(SCENE_HIT, LOW_TILT, LOW_SCALE), 4, r == 0));
    end
    measure_window(base_ends + 6, base_ends + LOW_PYRAMIDS * LOW_REUSE - 12, "low_survival", figure);
    check_idle("cull");
    $display("FIGURE child_tests_per_lane_cycle_low_survival %0.3f", figure);
    parents = board.expected_parents - base_parents;
    survivors = parents - (board.ends_seen - base_ends_seen) + board.mask_bits_seen - base_mask_bits;
    $display("FIGURE survivors_per_parent_low_survival %0.3f", real'(survivors) / real'(parents));

    // exact hits on vertices and edge midpoints
    set_streams(10);
    sink_mode = SINK_RANDOM;
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 0));
    for (int n = 0; n < 48; n++)
      void'(board.add_job(scene::build_exact(n % 6), random_range(2, 4), n == 0));
    check_idle("cull, exact hits");

    // Depth bound exactly at a negative t-max, in every vertex order. The two least depths are one
    // ulp apart (-1 and -1 - 2^-10) and every z' lies above them, so T.lower equals t-max and the
    // job is tested. A hull that keeps the larger of the pair rejects it.
    for (int n = 0; n < 6; n++) begin
      int orders [6][3] = '{'{0, 1, 2}, '{1, 0, 2}, '{0, 2, 1}, '{2, 0, 1}, '{1, 2, 0}, '{2, 1, 0}};
      real depths [3] = '{-1.0, -1.0 - 2.0 ** -10, 2.0};
      real local_vertex [3][3];
      job_entry job;
      for (int i = 0; i < 3; i++)
        local_vertex[i] = '{i == 1 ? 3.0 : -1.0, i == 2 ? 3.0 : -1.0, depths[orders[n][i]]};
      job = board.add_job(axis_scene(n % 3, local_vertex, -1.0 - 2.0 ** -10), 3, 1'b0);
      if (job.result.status != MODEL_JOB_NORMAL || job.result.t.lower != job.result.tmax_upper
          || job.open_beats.size() == 0)
        board.fail($sformatf("testbench: depth case %0d has status %0d, T.lower %h, t-max %h, %0d beats", n,
                             job.result.status, job.result.t.lower, job.result.tmax_upper, job.open_beats.size()));
    end
    check_idle("cull, depth bound at t-max");
  endtask

  task automatic test_special();
    int special_jobs;
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b1));

    // every FP32 field of the ray (7) and the descriptor (20), with each kind of value
    for (int field = 0; field < 27; field++) begin
      for (int kind = 0; kind < 5; kind++) begin
        scene view;
        logic [255:0] ray;
        logic [639:0] record;
        int levels;
        view = build_scene(SCENE_HIT, 0.3, 1.0);
        ray = view.ray_data(board.take_ray_id());
        record = view.record();
        if (field < 7)
          ray[32 * field +: 32] = special_value(kind);
        else
          record[32 * (field - 7) +: 32] = special_value(kind);
        levels = ((field + kind) % 9 == 0) ? 4 : random_range(1, 2);
        void'(board.add_job_raw(ray, record, board.make_info(levels, 1'b0)));
      end
    end

    // special values made from finite inputs
    for (int n = 0; n < 8; n++) begin
      scene view;
      logic [255:0] ray;
      logic [639:0] record;
      view = build_scene(SCENE_HIT, 0.3, 1.0);
      ray = view.ray_data(board.take_ray_id());
      record = view.record();
      case (n)
        0: ray[191:96] = '0;
        1: begin
          ray[191:96] = '0;
          ray[96 + 32 * random_range(0, 2) +: 32] = {1'b0, 8'h00, 23'h000123};
        end
        2: ray[191:96] = {32'h0000_0001, 32'h8000_0002, 32'h0000_0003};
        3: record[607:576] = 32'h7f7f_ffff;
        4: record[639:608] = 32'hff7f_0000;
        5: record[95:0] = {32'h7f7f_ffff, 32'hff7f_ffff, 32'h7f7f_ffff};
        6: ray[95:0] = {32'hff7f_ffff, 32'h7f7f_ffff, 32'hff7f_ffff};
        default: record[607:576] = 32'h0000_0001;
      endcase
      void'(board.add_job_raw(ray, record, board.make_info(random_range(1, 2), 1'b0)));
    end

    // S.y.upper of the root's children at u = 0 is RU(-2^-135), which underflows to zero
    for (int n = 0; n < 3; n++) begin
      real local_vertex [3][3];
      job_entry job;
      local_vertex[0] = '{-1.0, -(1.0 + 2.0 ** -10) * 2.0 ** -125, 4.0};
      local_vertex[1] = '{3.0, (1.0 - 2.0 ** -10) * 2.0 ** -125, 4.0};
      local_vertex[2] = '{-1.0, 1.0, 4.0};
      job = board.add_job(axis_scene(n, local_vertex, 1000.0), 2, 1'b0);
      if (job.result.status != MODEL_JOB_NORMAL || job.result.e1y != {19'h00c00, 19'h00c00})
        board.fail($sformatf("testbench: underflow case %0d has status %0d, E1.y %h", n, job.result.status,
                             job.result.e1y));
    end

    // A dominant component of 1.5 * 2^-125 gives Sz near 2^124.4, large but finite, so the job is
    // tested normally and passes on only the children around the hit.
    for (int n = 0; n < 3; n++) begin
      scene view;
      real local_vertex [3][3];
      job_entry job;
      local_vertex[0] = '{-1.0, -1.0, 4.0};
      local_vertex[1] = '{3.0, -1.0, 4.0};
      local_vertex[2] = '{-1.0, 3.0, 4.0};
      view = axis_scene(n, local_vertex, 2.0 ** 127);
      view.direction[n] = 1.5 * 2.0 ** -125;
      job = board.add_job(view, 2, 1'b0);
      if (job.result.status != MODEL_JOB_NORMAL || job.result.t.lower[17:10] != 8'hfd
          || job.open_beats.size() == 0 || job.open_beats.size() > 3)
        board.fail($sformatf("testbench: large Sz case %0d has status %0d, T %h, %0d beats", n, job.result.status,
                             job.result.t, job.open_beats.size()));
    end

    // NaN payloads held only in the bits below the internal fraction, first in the origin's ky for
    // each dominant axis, then in every FP32 field
    for (int n = 0; n < 30; n++) begin
      scene view;
      logic [255:0] ray;
      logic [639:0] record;
      logic [31:0] value;
      job_entry job;
      value = {n % 2 == 1, 8'hff, 10'd0, 13'(random_range(1, 8191))};
      if (n < 3) begin
        real local_vertex [3][3];
        local_vertex[0] = '{-1.0, -1.0, 4.0};
        local_vertex[1] = '{3.0, -1.0, 4.0};
        local_vertex[2] = '{-1.0, 3.0, 4.0};
        view = axis_scene(n, local_vertex, 1000.0);
      end else begin
        view = build_scene(SCENE_HIT, 0.3, 1.0);
      end
      ray = view.ray_data(board.take_ray_id());
      record = view.record();
      if (n < 3)
        ray[32 * ((n + 2) % 3) +: 32] = value;
      else if (n < 10)
        ray[32 * (n - 3) +: 32] = value;
      else
        record[32 * (n - 10) +: 32] = value;
      job = board.add_job_raw(ray, record, board.make_info(2, 1'b0));
      if (job.result.status != MODEL_JOB_SPECIAL)
        board.fail($sformatf("testbench: NaN payload case %0d has status %0d", n, job.result.status));
    end

    special_jobs = board.expected_special;
    wait_idle(60000, "special");
    $display("special: %0d jobs, %0d of them special", board.expected_jobs, special_jobs);
    check_idle("special");
  endtask

  task automatic test_malformed();
    logic [31:0] unused;
    bit error;
    bit aborted;
    logic [11:0] read_only [6] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_JOBS, 12'h100, 12'hffc};
    set_streams(0);
    sink_mode = SINK_ALWAYS;

    // reuse before any pyramid was loaded
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b0));
    wait_idle(20000, "malformed, no pyramid");

    // framing: stray beats, and partial descriptors cut short by a first beat
    board.add_stray_beats(3);
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 3, 1'b1));
    board.add_partial_descriptor(2);
    board.expected_framing++;
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b0));
    board.add_partial_descriptor(4);
    board.expected_framing++;
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 3, 1'b0));
    board.add_partial_descriptor(1);
    board.expected_framing++;
    board.add_partial_descriptor(3);
    board.expected_framing++;
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 1, 1'b0));
    board.add_stray_beats(1);
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b0));
    wait_idle(20000, "malformed, framing");
    check_counters("malformed, framing");

    // early fill_last: ten words
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 10, 1.0, 0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 3, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 4, 1'b0));
    // overlong: seven words past the 85th
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 7));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 4, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 3, 1'b0));
    // a single word
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 1, 1.0, 0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 1, 1'b1));
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 1.0), 2, 1'b0));
    // the next full pyramid must not be shifted by the dropped words
    board.add_pyramid(build_pyramid(PYRAMID_RANDOM, MAX_WORDS, 0.0, 0));
    void'(board.add_job(build_scene(SCENE_HIT, 0.5, 1.5), 4, 1'b1));
    wait_idle(40000, "malformed, pyramids");
    check_counters("malformed, pyramids");

    // threshold clamping
    apb_write(REG_STALL_THRESHOLD, 0);
    apb_expect(REG_STALL_THRESHOLD, 1, "threshold written 0");
    apb_write(REG_STALL_THRESHOLD, 200);
    apb_expect(REG_STALL_THRESHOLD, 127, "threshold written 200");
    apb_write(REG_STALL_THRESHOLD, 127);
    apb_expect(REG_STALL_THRESHOLD, 127, "threshold written 127");
    apb_write(REG_STALL_THRESHOLD, 0);
    apb_expect(REG_STALL_THRESHOLD, 1, "threshold written 0 again");
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    board.add_mixed_jobs(16, 3, 30);
    wait_idle(40000, "malformed, threshold 1");

    // writes to read-only and unmapped addresses
    foreach (read_only[a]) begin
      apb_transfer(1'b1, read_only[a], 32'hffff_ffff, 1'b1, unused, error, aborted);
      if (!error || aborted)
        board.fail($sformatf("write to %s completed without pslverr", board.register_name(read_only[a])));
    end
    apb_expect(REG_ID, ID_VALUE, "after writes to read-only registers");
    sink_mode = SINK_ALWAYS;
    check_idle("malformed");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    int steps;
    apb_write(REG_STALL_THRESHOLD, 6);
    set_streams(15);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;

    // mid-ray at the minimum length; the sources restart at once and the first APB cycle reads a counter
    board.add_mixed_jobs(24, 3, 30);
    wait_ends(4, 20000, "core reset, mid-ray");
    wait_until_ray_accepted("core reset, mid-ray");
    wait_cycles(random_range(0, 2));
    #(random_real(0.1, period_ns - 0.1));
    core_reset_assert();
    board.add_mixed_jobs(10, 3, 30);
    #(RESET_MIN_NS);
    core_reset_release();
    apb_transfer(1'b0, REG_RAYS, '0, 1'b0, value, error, aborted);
    if (aborted || (!error && value > board.rays_seen))
      board.fail($sformatf("RAYS read in the first cycle after a core reset: %0d, pslverr %b", value, error));
    wait_idle(20000, "core reset, after mid-ray");
    check_counters("core reset, after mid-ray");

    // mid-descriptor; a configuration write in the first APB cycle, then jobs
    board.add_mixed_jobs(16, 3, 30);
    wait_ends(3, 20000, "core reset, mid-descriptor");
    wait_until_partial_descriptor(2, "core reset, mid-descriptor");
    #(random_real(0.1, 0.5));
    core_reset_assert();
    #(60.0);
    core_reset_release();
    apb_transfer(1'b1, REG_CONTROL, 32'd1, 1'b0, value, error, aborted);
    if (aborted || error)
      board.fail($sformatf("CONTROL write in the first cycle after a core reset: pslverr %b aborted %b", error,
                           aborted));
    board.accept_all_setting = 1'b1;
    board.add_mixed_jobs(10, 3, 30);
    wait_idle(20000, "core reset, after mid-descriptor");
    check_counters("core reset, after mid-descriptor");

    // mid-pyramid with ACCEPT_ALL set, which the core must have again before it admits a job
    for (int p = 0; p < 2; p++) begin
      board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 0));
      board.bound_levels = 2;
      for (int n = 0; n < 4; n++)
        void'(board.add_job(board.random_scene(), random_range(1, 2), n == 0));
    end
    wait_until_pyramid_words(30, "core reset, mid-pyramid");
    #(random_real(0.1, 0.5));
    core_reset_assert();
    board.add_mixed_jobs(10, 2, 30);
    #(RESET_MIN_NS);
    core_reset_release();
    apb_transfer(1'b0, REG_STATUS, '0, 1'b0, value, error, aborted);
    if (aborted || error)
      board.fail($sformatf("STATUS read in the first cycle after a core reset: pslverr %b aborted %b", error, aborted));
    wait_idle(20000, "core reset, after mid-pyramid");
    check_counters("core reset, after mid-pyramid");

    // The APB clock is slowed to 50 ns here, so the configuration comes back long after a job
    // could be admitted. Jobs that tell the modes apart show whether admission waited for it.
    apb_half_ns = 25.0;
    wait_cycles(100);
    core_reset_assert();
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 5, 0.5, 0));
    board.bound_levels = 2;
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 0.5), 1, 1'b1));
    for (int n = 0; n < 4; n++)
      board.add_check_job();
    #(300.0);
    core_reset_release();
    wait_idle(20000, "core reset, slow APB clock");
    check_counters("core reset, slow APB clock");
    apb_half_ns = 5.0;
    wait_cycles(100);
    set_control(1'b0);

    // a candidate beat held by back-pressure
    sink_mode = SINK_HOLD;
    board.add_mixed_jobs(8, 3, 30);
    wait_until_candidate_held(3, "core reset, mid-candidate");
    #(random_real(0.1, 0.5));
    core_reset_assert();
    sink_mode = SINK_RANDOM;
    board.add_mixed_jobs(8, 3, 30);
    #(RESET_MIN_NS);
    core_reset_release();
    apb_transfer(1'b0, REG_PARENTS, '0, 1'b0, value, error, aborted);
    if (aborted || (!error && value > board.expected_parents))
      board.fail($sformatf("PARENTS read in the first cycle after a core reset: %0d, pslverr %b", value, error));
    wait_idle(20000, "core reset, after mid-candidate");
    check_counters("core reset, after mid-candidate");

    // between the beats of one job, a longer reset
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.5, 0));
    for (int n = 0; n < 6; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 4, n == 0));
    wait_until_inside_job("core reset, inside a job");
    #(random_real(0.1, 0.5));
    core_reset_assert();
    #(100.0);
    core_reset_release();
    wait_cycles(20);
    board.add_mixed_jobs(12, 4, 30);
    wait_idle(20000, "core reset, after a reset inside a job");
    check_counters("core reset, after a reset inside a job");

    // sweep over a configuration write; the value written must reach the core after the reset
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    steps = int'(80.0 / period_ns);
    for (int k = 0; k < steps; k++) begin
      core_reset_during(1'b1, REG_CONTROL, k % 2, 0.2 + k * period_ns, error, aborted);
      if (error || aborted)
        board.fail($sformatf("sweep %0d: CONTROL write under a core reset: pslverr %b aborted %b", k, error, aborted));
      board.accept_all_setting = k % 2;
      wait_configured($sformatf("core reset configuration sweep %0d", k));
      board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 5, 0.5, 0));
      board.bound_levels = 2;
      void'(board.add_job(build_scene(SCENE_HIT, 0.3, 0.5), 1, 1'b1));
      board.add_check_job();
      wait_idle(20000, $sformatf("core reset configuration sweep %0d", k));
    end
    check_counters("core reset, configuration sweep");

    // sweep over a counter read, which completes either way
    for (int k = 0; k < steps; k++) begin
      core_reset_during(1'b0, REG_PARENTS, '0, 0.2 + k * period_ns, error, aborted);
      if (aborted)
        board.fail($sformatf("sweep %0d: counter read under a core reset aborted", k));
      wait_configured($sformatf("core reset counter sweep %0d", k));
      apb_expect(REG_PARENTS, 32'd0, $sformatf("core reset counter sweep %0d", k));
    end
    set_control(1'b0);
    board.add_mixed_jobs(12, 3, 30);
    check_idle("core reset");
  endtask

  task automatic core_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input real offset_ns, output bit error, output bit aborted);
    logic [31:0] unused;
    fork
      begin
        apb_transfer(write, address, data, 1'b1, unused, error, aborted);
      end
      begin
        wait (apb_psel === 1'b1);
        #(offset_ns);
        core_reset_assert();
        #(RESET_MIN_NS);
        core_reset_release();
      end
    join
  endtask

  task automatic apb_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input real offset_ns);
    logic [31:0] unused;
    bit error;
    bit aborted;
    fork
      begin
        apb_transfer(write, address, data, 1'b1, unused, error, aborted);
      end
      begin
        wait (apb_psel === 1'b1);
        #(offset_ns);
        apb_reset_assert();
        #(RESET_MIN_NS);
        apb_reset_release();
      end
    join
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    bit aborted;
    real length_ns;
    int steps;
    apb_write(REG_STALL_THRESHOLD, 10);
    set_streams(10);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;

    // alone in mid-traffic, during a counter read and during a configuration write
    board.add_mixed_jobs(30, 3, 30);
    wait_ends(5, 20000, "APB reset, mid-traffic");
    apb_reset_during(1'b0, REG_RAYS, '0, random_real(3.0, 25.0));
    apb_transfer(1'b0, REG_STALL_THRESHOLD, '0, 1'b0, value, error, aborted);
    if (aborted || error || value != THRESHOLD_RESET)
      board.fail($sformatf("STALL_THRESHOLD in the first cycle after an APB reset: %0d, pslverr %b", value, error));
    apb_reset_during(1'b1, REG_STALL_THRESHOLD, 32'd20, random_real(3.0, 25.0));
    apb_transfer(1'b1, REG_STALL_THRESHOLD, 32'd10, 1'b0, value, error, aborted);
    if (aborted || error)
      board.fail($sformatf("write in the first cycle after an APB reset: pslverr %b aborted %b", error, aborted));
    wait_idle(20000, "APB reset, mid-traffic");
    check_counters("APB reset, mid-traffic");

    // sweep over a configuration transfer, one core cycle at a time
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 0.5, 0));
    board.bound_levels = 4;
    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 0.5), 1, 1'b1));
    wait_idle(20000, "APB reset, sweep set-up");
    apb_transfer(1'b1, REG_CONTROL, 32'd0, 1'b1, value, error, aborted);
    length_ns = $realtime - apb_start_ns;
    // the request and acknowledge still return to zero after the write completes
    steps = int'((length_ns + 30.0) / period_ns);
    $display("configuration write takes %0.1f ns, %0d reset positions", length_ns, steps);
    for (int k = 0; k < steps; k++) begin
      apb_reset_during(1'b1, REG_CONTROL, 32'd1, 0.2 + k * period_ns);
      apb_transfer(1'b0, REG_CONTROL, '0, 1'b0, value, error, aborted);
      if (aborted || error || value[0] !== 1'b0)
        board.fail($sformatf("sweep %0d: CONTROL after an APB reset reads %h, pslverr %b", k, value, error));
      wait_configured($sformatf("configuration sweep %0d", k));
      board.add_check_job();
      wait_idle(20000, $sformatf("configuration sweep %0d", k));
      apb_write(REG_STALL_THRESHOLD, 8 + k % 8);
    end
    check_counters("APB reset, configuration sweep");

    // sweep over a counter read
    apb_transfer(1'b0, REG_RAYS, '0, 1'b1, value, error, aborted);
    length_ns = $realtime - apb_start_ns;
    steps = int'((length_ns + 30.0) / period_ns);
    $display("counter read takes %0.1f ns, %0d reset positions", length_ns, steps);
    for (int k = 0; k < steps; k++) begin
      apb_reset_during(1'b0, REG_RAYS, '0, 0.2 + k * period_ns);
      apb_transfer(1'b0, REG_PARENTS, '0, 1'b0, value, error, aborted);
      if (aborted || error || value != board.expected_parents)
        board.fail($sformatf("sweep %0d: PARENTS after an APB reset reads %0d, pslverr %b, expected %0d", k, value,
                             error, board.expected_parents));
      apb_expect(REG_RAYS, board.rays_seen, $sformatf("counter sweep %0d", k));
    end
    wait_configured("counter sweep");
    check_counters("APB reset, counter sweep");

    // APB released while the core is held, with a configuration write in its first cycle
    core_reset_assert();
    #(random_real(1.0, 10.0));
    apb_reset_assert();
    #(RESET_MIN_NS + random_real(0.0, 10.0));
    apb_reset_release();
    apb_transfer(1'b1, REG_CONTROL, 32'd1, 1'b0, value, error, aborted);
    if (aborted || error)
      board.fail($sformatf("CONTROL write while the core is held: pslverr %b aborted %b", error, aborted));
    board.accept_all_setting = 1'b1;
    apb_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      board.fail($sformatf("STATUS 0x%h while the core is held in reset", value));
    apb_transfer(1'b0, REG_JOBS, '0, 1'b1, value, error, aborted);
    if (!error)
      board.fail("counter read while the core is held in reset completed without pslverr");
    set_streams(10);
    board.add_mixed_jobs(10, 2, 30);
    #(random_real(5.0, 40.0));
    core_reset_release();
    wait_idle(20000, "APB reset, core held");
    check_counters("APB reset, core held");
    set_control(1'b0);
    check_idle("APB reset");

    // transfers to other slaves between this block's own, with jobs running
    apb_write(REG_STALL_THRESHOLD, 9);
    set_streams(10);
    board.add_mixed_jobs(12, 3, 30);
    previous = 0;
    for (int n = 0; n < 32; n++) begin
      apb_other_slave(random_range(1, 6));
      case (n % 4)
        0: apb_expect(REG_STALL_THRESHOLD, 9, "after other-slave cycles");
        1: apb_expect(REG_CONTROL, 0, "after other-slave cycles");
        2: apb_expect(REG_ID, ID_VALUE, "after other-slave cycles");
        default: begin
          apb_read(REG_RAYS, value);
          if (value < previous || value > board.rays_seen)
            board.fail($sformatf("after other-slave cycles: RAYS reads %0d, earlier %0d, %0d accepted", value,
                                 previous, board.rays_seen));
          previous = value;
        end
      endcase
    end
    check_idle("APB reset, other slaves");
  endtask

  task automatic both_resets_assert();
    core_reset_assert();
    rst_apb_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    board.accept_all_setting = 1'b0;
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    longint first_apb_cycle;
    bit error;
    bit aborted;
    apb_write(REG_STALL_THRESHOLD, 20);
    set_control(1'b1);
    set_streams(15);
    sink_mode = SINK_RANDOM;
    sink_percent = 75;

    // together at the minimum length in mid-traffic; the APB side returns to its reset values
    board.add_mixed_jobs(20, 3, 30);
    wait_ends(4, 20000, "both resets, together");
    #(random_real(0.1, period_ns - 0.1));
    both_resets_assert();
    board.add_mixed_jobs(10, 3, 30);
    #(RESET_MIN_NS);
    settle_off_edges();
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    apb_transfer(1'b0, REG_CONTROL, '0, 1'b0, value, error, aborted);
    if (aborted || error || value != 32'd0)
      board.fail($sformatf("CONTROL in the first cycle after both resets: %h, pslverr %b", value, error));
    wait_idle(20000, "both resets, together");
    check_counters("both resets, together");

    // core released first
    set_control(1'b1);
    board.add_mixed_jobs(16, 3, 30);
    wait_ends(3, 20000, "both resets, core first");
    both_resets_assert();
    board.add_mixed_jobs(8, 3, 30);
    #(RESET_MIN_NS);
    core_reset_release();
    #(random_real(2.0, 30.0));
    apb_reset_release();
    apb_transfer(1'b0, REG_JOBS, '0, 1'b0, value, error, aborted);
    if (aborted)
      board.fail("JOBS read in the first cycle after an APB reset aborted");
    wait_idle(20000, "both resets, core first");
    check_counters("both resets, core first");

    // APB released first, with a configuration write while the core is held
    board.add_mixed_jobs(12, 3, 30);
    wait_ends(2, 20000, "both resets, APB first");
    both_resets_assert();
    #(RESET_MIN_NS);
    apb_reset_release();
    apb_transfer(1'b1, REG_CONTROL, 32'd1, 1'b0, value, error, aborted);
    if (aborted || error)
      board.fail($sformatf("CONTROL write in the first cycle after the APB reset: pslverr %b aborted %b", error,
                           aborted));
    board.accept_all_setting = 1'b1;
    board.add_mixed_jobs(8, 3, 30);
    #(random_real(5.0, 40.0));
    core_reset_release();
    wait_idle(20000, "both resets, APB first");
    check_counters("both resets, APB first");

    // at a random instant, with an APB write in flight and the candidate port held
    sink_mode = SINK_HOLD;
    board.add_mixed_jobs(12, 3, 30);
    wait_cycles(random_range(60, 400));
    fork
      begin
        apb_transfer(1'b1, REG_STALL_THRESHOLD, 32'd3, 1'b1, value, error, aborted);
      end
      begin
        #(random_real(0.0, 30.0));
        both_resets_assert();
      end
    join
    sink_mode = SINK_RANDOM;
    board.add_mixed_jobs(12, 3, 30);
    #(RESET_MIN_NS);
    settle_off_edges();
    rst_apb_n = 1'b1;
    rst_core_n = 1'b1;
    check_idle("both resets");

    // With scan_mode high and scan_en low, the pins reach the logic without the synchronizers. The
    // ports are then open at the second clk_core edge after the release, which a synchronized
    // release cannot give, and an APB read in the first cycle takes no wait state.
    both_resets_assert();
    scan_mode = 1'b1;
    #(RESET_MIN_NS);
    core_reset_release();
    repeat (2)
      @(posedge clk_core);
    if (ray_ready !== 1'b1 || desc_ready !== 1'b1 || fill_ready !== 1'b1)
      board.fail($sformatf("scan mode: ray_ready %b desc_ready %b fill_ready %b at the second edge after the release",
                           ray_ready, desc_ready, fill_ready));
    #(random_real(5.0, 20.0));
    apb_reset_release();
    first_apb_cycle = apb_cycle;
    apb_transfer(1'b0, REG_ID, '0, 1'b0, value, error, aborted);
    if (aborted || error || value !== ID_VALUE || apb_cycle - first_apb_cycle > 2)
      board.fail($sformatf("scan mode: ID read in the first cycle after the release: %h, pslverr %b, %0d clk_apb edges",
                           value, error, apb_cycle - first_apb_cycle));
    wait_configured("scan mode");
    apb_write(REG_STALL_THRESHOLD, 12);
    board.add_mixed_jobs(10, 3, 30);
    wait_idle(20000, "scan mode");
    check_counters("scan mode");
    both_resets_assert();
    scan_mode = 1'b0;
    #(RESET_MIN_NS);
    settle_off_edges();
    rst_apb_n = 1'b1;
    rst_core_n = 1'b1;
    wait_configured("after scan mode");
    board.add_mixed_jobs(8, 3, 30);
    check_idle("after scan mode");
  endtask

  task automatic test_latency();
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.5, 0));
    wait_cycles(200);
    board.latency_check = 1'b1;
    for (int n = 0; n < 16; n++) begin
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 1 + n % 4, n == 0));
      wait_idle(5000, "latency, single jobs");
    end
    set_control(1'b1);
    for (int n = 0; n < 4; n++) begin
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 4 - n % 2, 1'b0));
      wait_idle(5000, "latency, accept-all jobs");
    end
    set_control(1'b0);
    board.latency_check = 1'b0;
    for (int l = 1; l <= 4; l++)
      $display("FIGURE latency_end_cycles_l%0d %0d", l, board.latency_end_max[l]);
    $display("FIGURE latency_beat_cycles_max %0d", board.latency_beat_max);

    // streaming, no back-pressure
    board.latency_any_end_max = 0;
    for (int n = 0; n < 24; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 1 + n % 4, 1'b0));
    wait_idle(20000, "latency, stream");
    $display("FIGURE latency_stream_end_cycles_max %0d", board.latency_any_end_max);

    // ray setup rate, with every slot free and the rays offered back to back
    wait_cycles(20);
    ray_accept_cycles.delete();
    ray_times_kept = 1'b1;
    for (int n = 0; n < 16; n++)
      void'(board.add_job(build_scene(SCENE_HIT, 0.4, 2.0), 1, 1'b0));
    wait_idle(5000, "latency, ray burst");
    ray_times_kept = 1'b0;
    if (ray_accept_cycles.size() != 16)
      board.fail($sformatf("ray burst: %0d of 16 rays seen", ray_accept_cycles.size()));
    else if (ray_accept_cycles[15] - ray_accept_cycles[0] > 8 * 15)
      board.fail($sformatf("ray burst: 16 rays took %0d cycles, more than 8 for each",
                           ray_accept_cycles[15] - ray_accept_cycles[0]));
    check_idle("latency");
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
  int loop_cycles = 15;
  int issue_cycles = 2;

  // Parents leave in breadth-first order, the order in which their entries were written, and the
  // children of one entry in index order. Each issue takes the first free issue slot at or after
  // the cycle its entry is ready, so the queue never idles while it holds a parent.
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
    previous = -issue_cycles;
    while (head < tail) begin
      parent = pending[head];
      issue = (ready_cycle[head] > previous + issue_cycles) ? ready_cycle[head] : previous + issue_cycles;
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
            ready_cycle[tail] = issue + loop_cycles;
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

  function automatic void check_schedule(logic [63:0] beat, logic last, longint cycle);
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
      board.fail($sformatf("ray %0d (%0d levels, %0d parents): beat %h end %b in cycle %0d, planned for %0d at one parent per %0d cycles and a %0d-cycle loop",
                           ray_id, plan.levels, plan.parents, beat, last, cycle, plan.offset + longint'(due),
                           issue_cycles, loop_cycles));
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

  // The ray goes first and its descriptor 40 cycles later, so the job is admitted as the
  // descriptor completes and nothing else shares the loop.
  task automatic run_alone(scene view, int levels, bit new_pyramid);
    job_entry job;
    job_plan plan;
    int waited;
    if (new_pyramid) begin
      waited = 0;
      while (pyramids_loaded < board.flagged_count + 1) begin
        @(posedge clk_core);
        if (++waited > 5000) begin
          board.fail("schedule: pyramid not loaded after 5000 cycles");
          finish_run();
        end
      end
    end
    desc_hold = 1'b1;
    job = board.add_job(view, levels, new_pyramid);
    plan = plan_job(job, board.pyramids[board.bound_pyramid]);
    plans[plan.ray_id] = plan;
    wait_until_ray_accepted("schedule");
    wait_cycles(40);
    desc_hold = 1'b0;
    waited = 0;
    while (job.descriptor_cycle < 0) begin
      @(posedge clk_core);
      if (++waited > 100) begin
        board.fail($sformatf("schedule: descriptor of ray %0d not accepted", plan.ray_id));
        finish_run();
      end
    end
    plan.descriptor_cycle = job.descriptor_cycle;
    wait_idle(5000, $sformatf("schedule, ray %0d", plan.ray_id));
    wait_cycles(4);
  endtask

  // Pyramids of several spreads and a random one, so parents keep from one to four children and
  // the work queue sees every mix of long and short entries.
  task automatic test_schedule();
    real spreads [4] = '{2.0, 1.0, 0.6, 3.0};
    loop_cycles = (lanes == 4) ? 14 : 15;
    issue_cycles = 4 / lanes;
    set_streams(0);
    sink_mode = SINK_ALWAYS;
    schedule_check = 1'b1;
    for (int p = 0; p < 6; p++) begin
      if (p == 5)
        board.add_pyramid(build_pyramid(PYRAMID_RANDOM, MAX_WORDS, 0.0, 0));
      else
        board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, spreads[p % 4], 0));
      for (int n = 0; n < 8; n++)
        run_alone(build_scene(SCENE_HIT, random_real(0.2, 0.5), random_real(2.0, 4.0)), n < 6 ? 4 : 3, n == 0);
    end

    // accept-all entries of four children, and a rejected root
    set_control(1'b1);
    run_alone(build_scene(SCENE_HIT, 0.4, 3.0), 3, 1'b0);
    run_alone(build_scene(SCENE_HIT, 0.4, 3.0), 4, 1'b0);
    set_control(1'b0);
    run_alone(build_scene(SCENE_BEHIND, 0.3, 1.0), 4, 1'b0);
    schedule_check = 1'b0;

    $display("schedule: %0d beats timed in %0d jobs, %0d to %0d cycles behind the plan from the last descriptor beat",
             timed_beats, timed_jobs, lead_min, lead_max);
    $display("FIGURE schedule_lead_cycles %0d", lead_first);
    if (timed_jobs != board.expected_jobs)
      board.fail($sformatf("schedule: %0d of %0d jobs timed", timed_jobs, board.expected_jobs));
    check_idle("schedule");
  endtask

  // watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        board.fail($sformatf("watchdog after %0.0f ns, %0d jobs open, %0d ended, queued %0d rays %0d beats %0d words",
                             watchdog_ns, board.jobs_open.size(), board.ends_seen, board.ray_queue.size(),
                             board.desc_queue.size(), board.fill_queue.size()));
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    if (test_name == "apb_reset" || test_name == "core_reset")
      watchdog_ns = 150000.0;
    foreach (board.latency_end_max[l])
      board.latency_end_max[l] = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stall": test_stall();
      "banks": test_banks();
      "cull": test_cull();
      "special": test_special();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "latency": test_latency();
      "schedule": test_schedule();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
