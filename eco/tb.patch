--- a/tb/dsc_culler_tb.sv
+++ b/tb/dsc_culler_tb.sv
@@ -5,7 +5,7 @@
   import dsc_model_pkg::*;
   import dsc_culler_tb_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
   localparam int THRESHOLD_RESET = 112;
   localparam real RESET_MIN_NS = 44.0;
 
@@ -158,11 +158,19 @@
   int ray_gap = 0;
   int desc_gap = 0;
   bit desc_hold = 1'b0;
+  bit ray_hold = 1'b0;
+  bit fill_hold = 1'b0;
   int fill_gap = 0;
   int desc_beat_index = 0;
   int fill_words_in_pyramid = 0;
   int pyramids_loaded = 0;
 
+  // framing and fill errors as the intake sees them, counted at the accepting edge
+  int intake_beat = 0;
+  bit descriptor_flagged = 1'b0;
+  int framing_seen = 0;
+  int fill_dropped_seen = 0;
+
   // candidate sink
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
@@ -181,6 +189,10 @@
     desc_beat_index = 0;
     fill_words_in_pyramid = 0;
     pyramids_loaded = 0;
+    intake_beat = 0;
+    descriptor_flagged = 1'b0;
+    framing_seen = 0;
+    fill_dropped_seen = 0;
   endfunction
 
   // ray source
@@ -197,7 +209,7 @@
       if (accepted)
         ray_valid = 1'b0;
       if (!ray_valid) begin
-        if (board.ray_queue.size() > 0 && !random_chance(ray_gap)) begin
+        if (board.ray_queue.size() > 0 && !ray_hold && !random_chance(ray_gap)) begin
           ray_valid = 1'b1;
           ray_data = board.ray_queue[0];
         end else begin
@@ -226,10 +238,20 @@
       if (accepted) begin
         beat = board.desc_queue.pop_front();
         desc_beat_index = beat[128] ? 1 : desc_beat_index + 1;
+        if (beat[128]) begin
+          framing_seen += int'(intake_beat != 0);
+          intake_beat = 1;
+          descriptor_flagged = beat[131];
+        end else if (intake_beat == 0) begin
+          framing_seen++;
+        end else begin
+          intake_beat = (intake_beat == 4) ? 0 : intake_beat + 1;
+        end
         if (beat[160]) begin
           job_entry job;
           job = board.descriptor_jobs.pop_front();
           job.descriptor_cycle = core_cycle;
+          board.descriptor_accepted(job, descriptor_flagged);
           desc_beat_index = 0;
         end
       end
@@ -257,6 +279,7 @@
       accepted = rst_core_n && fill_valid && fill_ready;
       if (accepted) begin
         word = board.fill_queue.pop_front();
+        fill_dropped_seen += int'(fill_words_in_pyramid >= MAX_WORDS);
         fill_words_in_pyramid = word[128] ? 0 : fill_words_in_pyramid + 1;
         if (word[128])
           pyramids_loaded++;
@@ -265,7 +288,7 @@
       if (accepted)
         fill_valid = 1'b0;
       if (!fill_valid) begin
-        if (board.fill_queue.size() > 0 && !random_chance(fill_gap)) begin
+        if (board.fill_queue.size() > 0 && !fill_hold && !random_chance(fill_gap)) begin
           fill_valid = 1'b1;
           {fill_last, fill_data} = board.fill_queue[0];
         end else begin
@@ -1913,6 +1936,424 @@
     check_idle("schedule");
   endtask
 
+  // revision 2: CONTROL[1] holds the counters
+  localparam int COUNTERS = 10;
+  localparam int STALL_COUNTER = 9;
+
+  typedef logic [COUNTERS-1:0][31:0] counts_t;
+
+  function automatic logic [11:0] counter_address(int index);
+    return REG_JOBS + 12'(4 * index);
+  endfunction
+
+  // Events that have surely reached the counters: rays, beats and ends seen at the ports, errors
+  // seen at the intake, and the setup and parent events of jobs that ended.
+  function automatic counts_t counted_low();
+    counts_t counts;
+    counts[0] = 32'(board.ends_seen);
+    counts[1] = 32'(board.rays_seen);
+    counts[2] = 32'(board.ended_parents);
+    counts[3] = 32'(board.beats_seen);
+    counts[4] = 32'(board.ended_rejected);
+    counts[5] = 32'(board.ended_special);
+    counts[6] = 32'(board.ended_pyramid_low);
+    counts[7] = 32'(framing_seen);
+    counts[8] = 32'(fill_dropped_seen);
+    counts[STALL_COUNTER] = 32'd0;
+    return counts;
+  endfunction
+
+  // Events that may have reached the counters: as above, with every job whose descriptor completed.
+  function automatic counts_t counted_high();
+    counts_t counts;
+    counts = counted_low();
+    counts[2] = 32'(board.accepted_parents);
+    counts[4] = 32'(board.accepted_rejected);
+    counts[5] = 32'(board.accepted_special);
+    counts[6] = 32'(board.accepted_pyramid_high);
+    counts[STALL_COUNTER] = 32'hffff_ffff;
+    return counts;
+  endfunction
+
+  task automatic read_counters(output counts_t values);
+    logic [31:0] value;
+    for (int n = 0; n < COUNTERS; n++) begin
+      apb_read(counter_address(n), value);
+      values[n] = value;
+    end
+  endtask
+
+  function automatic void expect_counts(string where, counts_t values, counts_t low, counts_t high);
+    for (int n = 0; n < COUNTERS; n++)
+      if (values[n] < low[n] || values[n] > high[n])
+        board.fail($sformatf("%s: %s reads %0d, expected %0d%s", where, board.register_name(counter_address(n)),
+                             values[n], low[n], high[n] != low[n] ? $sformatf(" to %0d", high[n]) : ""));
+  endfunction
+
+  function automatic void expect_same(string where, counts_t values, counts_t held);
+    for (int n = 0; n < COUNTERS; n++)
+      if (values[n] != held[n])
+        board.fail($sformatf("%s: %s reads %0d, %0d when read before", where, board.register_name(counter_address(n)),
+                             values[n], held[n]));
+  endfunction
+
+  // Counter values expected from values read when the bench's tallies lay between from_low and
+  // from_high, with every event since then counted, up to tallies between to_low and to_high.
+  function automatic void counts_since(counts_t values, counts_t from_low, counts_t from_high, counts_t to_low,
+                                       counts_t to_high, output counts_t expected_low, output counts_t expected_high);
+    for (int n = 0; n < COUNTERS; n++) begin
+      expected_low[n] = values[n] + ((to_low[n] > from_high[n]) ? to_low[n] - from_high[n] : 32'd0);
+      expected_high[n] = values[n] + to_high[n] - from_low[n];
+    end
+    expected_low[STALL_COUNTER] = values[STALL_COUNTER];
+    expected_high[STALL_COUNTER] = 32'hffff_ffff;
+  endfunction
+
+  task automatic set_freeze(bit freeze);
+    apb_write(REG_CONTROL, {30'd0, freeze, board.accept_all_setting});
+  endtask
+
+  // Traffic that moves every counter but STALL_CYCLES: an overlong and a short pyramid, a stray
+  // descriptor beat, a rejected and a special job, then mixed jobs.
+  function automatic void add_every_event(int jobs);
+    scene view;
+    logic [255:0] ray;
+    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, MAX_WORDS, 1.0, 2));
+    void'(board.add_job(board.random_scene(), 3, 1'b1));
+    board.add_stray_beats(1);
+    void'(board.add_job(build_scene(SCENE_BEHIND, 0.3, 1.0), 2, 1'b0));
+    view = build_scene(SCENE_HIT, 0.3, 1.0);
+    ray = view.ray_data(board.take_ray_id());
+    ray[96 +: 32] = 32'h7fc0_0000;
+    void'(board.add_job_raw(ray, view.record(), board.make_info(2, 1'b0)));
+    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 5, 1.0, 0));
+    void'(board.add_job(board.random_scene(), 3, 1'b1));
+    board.bound_levels = 0;
+    board.add_mixed_jobs(jobs, 3, 30);
+  endfunction
+
+  // Holds every stream with work left at each port and waits until the block has done all it can
+  // for the jobs whose descriptors completed. No counter can then move until the streams are
+  // released. Those jobs must hold fewer leaf entries than the stall threshold, and their rays and
+  // pyramids must be in, or admission would wait past the window.
+  task automatic hold_streams(string where);
+    int waited;
+    desc_hold = 1'b1;
+    waited = 0;
+    while (desc_valid || board.rays_seen < board.accepted_jobs) begin
+      @(posedge clk_core);
+      if (++waited > 20000) begin
+        board.fail($sformatf("%s: descriptors not held after 20000 cycles", where));
+        finish_run();
+      end
+    end
+    ray_hold = 1'b1;
+    while (ray_valid || pyramids_loaded < board.accepted_flags || board.accepted_jobs - board.ends_seen > 8
+           || board.accepted_parents - board.ended_parents > 100) begin
+      @(posedge clk_core);
+      if (++waited > 20000) begin
+        board.fail($sformatf("%s: rays not held after 20000 cycles", where));
+        finish_run();
+      end
+    end
+    fill_hold = 1'b1;
+    while (fill_valid && fill_words_in_pyramid >= MAX_WORDS) begin
+      @(posedge clk_core);
+      if (++waited > 20000) begin
+        board.fail($sformatf("%s: fill not held after 20000 cycles", where));
+        finish_run();
+      end
+    end
+    sink_mode = SINK_HOLD;
+    wait_cycles(800);
+    $display("%s: streams held with %0d jobs open, %0d of them with their descriptor, %0d rays and %0d words queued",
+             where, board.jobs_open.size(), board.accepted_jobs - board.ends_seen, board.ray_queue.size(),
+             board.fill_queue.size());
+  endtask
+
+  task automatic release_streams();
+    desc_hold = 1'b0;
+    ray_hold = 1'b0;
+    fill_hold = 1'b0;
+    sink_mode = SINK_RANDOM;
+  endtask
+
+  // With the streams held every event has been counted, so the tallies are exact but for the
+  // model's range of ERR_PYRAMID.
+  function automatic void held_tallies(output counts_t low, output counts_t high);
+    high = counted_high();
+    low = high;
+    low[6] = 32'(board.accepted_pyramid_low);
+  endfunction
+
+  // each setting of CONTROL with jobs that show ACCEPT_ALL and counters that show FREEZE_COUNTERS
+  task automatic check_control_bits();
+    logic [1:0] settings [5] = '{2'b10, 2'b11, 2'b01, 2'b00, 2'b10};
+    logic [31:0] jobs_before;
+    logic [31:0] jobs_after;
+    board.add_pyramid(build_pyramid(PYRAMID_ROUGH, 5, 0.5, 0));
+    board.bound_levels = 2;
+    void'(board.add_job(build_scene(SCENE_HIT, 0.3, 0.5), 1, 1'b1));
+    wait_idle(20000, "CONTROL settings");
+    foreach (settings[k]) begin
+      apb_write(REG_CONTROL, {30'h2aaa_aaaa, settings[k]});
+      apb_expect(REG_CONTROL, {30'd0, settings[k]}, $sformatf("CONTROL written %b", settings[k]));
+      apb_read(REG_JOBS, jobs_before);
+      for (int n = 0; n < 3; n++)
+        board.add_check_job();
+      wait_idle(20000, $sformatf("CONTROL %b", settings[k]));
+      repeat (4)
+        apb_expect(REG_STATUS, 32'd0, $sformatf("CONTROL %b, no transfer in progress", settings[k]));
+      apb_read(REG_JOBS, jobs_after);
+      if (jobs_after != jobs_before + (settings[k][1] ? 0 : 3))
+        board.fail($sformatf("CONTROL %b: JOBS went from %0d to %0d over three jobs", settings[k], jobs_before,
+                             jobs_after));
+    end
+    apb_write(REG_CONTROL, 32'd0);
+    apb_expect(REG_ID, ID_VALUE, "revision 2");
+  endtask
+
+  task automatic test_freeze();
+    counts_t reference;
+    counts_t from_low;
+    counts_t from_high;
+    counts_t low;
+    counts_t high;
+    counts_t values;
+    counts_t held;
+    counts_t expected_low;
+    counts_t expected_high;
+    logic [31:0] stall_before;
+    longint stall_read_cycle;
+    longint start_cycle;
+    real unused_ns;
+    set_streams(10);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+    apb_expect(REG_CONTROL, 32'd0, "freeze, CONTROL before any write");
+    check_control_bits();
+    apb_write(REG_STALL_THRESHOLD, 127);
+    read_counters(reference);
+    from_low = counted_low();
+    from_high = counted_high();
+
+    // frozen with every stream held, so the freeze point is exact
+    add_every_event(30);
+    wait_ends(board.ends_seen + 8, 20000, "freeze, first traffic");
+    hold_streams("freeze");
+    held_tallies(low, high);
+    counts_since(reference, from_low, from_high, low, high, expected_low, expected_high);
+    read_counters(values);
+    expect_counts("freeze, streams held before the write", values, expected_low, expected_high);
+    set_freeze(1'b1);
+    release_streams();
+    apb_write(REG_STALL_THRESHOLD, 1);
+    add_every_event(60);
+    wait_ends(board.ends_seen + 8, 20000, "freeze, frozen traffic");
+    read_counters(held);
+    expect_same("freeze, first read while frozen", held, values);
+    wait_idle(40000, "freeze, frozen traffic");
+    read_counters(values);
+    expect_same("freeze, second read while frozen", values, held);
+
+    // unfrozen with every stream held, so the counters grow by exactly the events after it
+    apb_write(REG_STALL_THRESHOLD, 127);
+    add_every_event(30);
+    wait_ends(board.ends_seen + 8, 20000, "freeze, traffic before the unfreeze");
+    hold_streams("unfreeze");
+    held_tallies(low, high);
+    read_counters(values);
+    expect_same("freeze, streams held before the unfreeze", values, held);
+    set_freeze(1'b0);
+    release_streams();
+    apb_write(REG_STALL_THRESHOLD, 1);
+    add_every_event(30);
+    wait_idle(40000, "freeze, traffic after the unfreeze");
+    read_counters(values);
+    counts_since(held, low, high, counted_low(), counted_high(), expected_low, expected_high);
+    expected_low[STALL_COUNTER] = held[STALL_COUNTER] + 1;
+    expect_counts("freeze, counts after the unfreeze with every stream held", values, expected_low, expected_high);
+    reference = values;
+    from_low = counted_low();
+    from_high = counted_high();
+
+    // In live traffic the cycle at which the freeze lands is not seen at the ports, so it is bounded
+    // by the write's start and its completion.
+    add_every_event(40);
+    wait_ends(board.ends_seen + 8, 20000, "freeze in live traffic");
+    apb_read_timed(counter_address(STALL_COUNTER), stall_before, stall_read_cycle, unused_ns);
+    low = counted_low();
+    start_cycle = core_cycle;
+    set_freeze(1'b1);
+    high = counted_high();
+    counts_since(reference, from_low, from_high, low, high, expected_low, expected_high);
+    expected_low[STALL_COUNTER] = stall_before;
+    expected_high[STALL_COUNTER] = stall_before + 32'(core_cycle - stall_read_cycle);
+    add_every_event(30);
+    wait_ends(board.ends_seen + 6, 20000, "freeze in live traffic");
+    read_counters(held);
+    expect_counts($sformatf("freeze in live traffic, bounded by the write from cycle %0d to %0d", start_cycle,
+                            core_cycle), held, expected_low, expected_high);
+    wait_idle(40000, "freeze in live traffic");
+    read_counters(values);
+    expect_same("freeze in live traffic, second read", values, held);
+
+    add_every_event(40);
+    wait_ends(board.ends_seen + 8, 20000, "unfreeze in live traffic");
+    low = counted_low();
+    start_cycle = core_cycle;
+    set_freeze(1'b0);
+    high = counted_high();
+    wait_idle(40000, "unfreeze in live traffic");
+    read_counters(values);
+    counts_since(held, low, high, counted_low(), counted_high(), expected_low, expected_high);
+    expect_counts($sformatf("unfreeze in live traffic, bounded by the write from cycle %0d to %0d", start_cycle,
+                            core_cycle), values, expected_low, expected_high);
+
+    // a core reset brings the counters back to the bench's own counts
+    core_reset_assert();
+    #(RESET_MIN_NS);
+    core_reset_release();
+    wait_configured("freeze, core reset");
+    board.add_mixed_jobs(20, 3, 30);
+    check_idle("freeze");
+  endtask
+
+  // Each reset applied while frozen in mid-traffic, with a counter read offered in the first cycle
+  // after the release. Edges are clk_core edges after the release, the first being edge 1.
+  task automatic test_freeze_resets();
+    counts_t low;
+    counts_t high;
+    counts_t values;
+    counts_t held;
+    counts_t expected_low;
+    counts_t expected_high;
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    longint release_cycle;
+    int early_rays;
+    int events_before;
+    int jobs_at_read;
+    apb_write(REG_STALL_THRESHOLD, 1);
+    set_streams(10);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+
+    // Core reset alone: the counters clear, and count from the release until the resend sets the
+    // core's copy again at edge 27 to 50. Until then no job is admitted, so only RAYS and
+    // ERR_FRAMING can move.
+    set_freeze(1'b1);
+    add_every_event(20);
+    wait_ends(board.ends_seen + 6, 20000, "core reset while frozen");
+    core_reset_assert();
+    set_streams(0);
+    add_every_event(60);
+    ray_accept_cycles.delete();
+    ray_times_kept = 1'b1;
+    #(RESET_MIN_NS);
+    core_reset_release();
+    release_cycle = core_cycle;
+    fork
+      begin
+        apb_transfer(1'b0, REG_RAYS, '0, 1'b0, value, error, aborted);
+        if (aborted || (!error && value > board.rays_seen))
+          board.fail($sformatf("RAYS read in the first cycle after a core reset while frozen: %0d, pslverr %b", value,
+                               error));
+      end
+      begin
+        wait_cycles(52);
+        high = counted_high();
+      end
+    join
+    ray_times_kept = 1'b0;
+    wait_configured("core reset while frozen");
+    apb_expect(REG_CONTROL, 32'd2, "core reset while frozen");
+    read_counters(held);
+    early_rays = 0;
+    foreach (ray_accept_cycles[k])
+      early_rays += int'(ray_accept_cycles[k] - release_cycle < 20);
+    low = '0;
+    low[1] = 32'(early_rays);
+    for (int n = 0; n < COUNTERS; n++)
+      if (n != 1 && n != 7)
+        high[n] = 32'd0;
+    expect_counts("core reset while frozen, counted from the release until the resend", held, low, high);
+    set_streams(10);
+    wait_idle(40000, "core reset while frozen, after the resend");
+    read_counters(values);
+    expect_same("core reset while frozen, after the resend", values, held);
+    add_every_event(40);
+    wait_ends(board.ends_seen + 8, 20000, "core reset while frozen, unfreeze");
+    low = counted_low();
+    set_freeze(1'b0);
+    high = counted_high();
+    wait_idle(40000, "core reset while frozen, unfreeze");
+    read_counters(values);
+    counts_since(held, low, high, counted_low(), counted_high(), expected_low, expected_high);
+    expect_counts("core reset while frozen, unfreeze bounded by the write", values, expected_low, expected_high);
+
+    // APB reset alone: CONTROL reads 0 at once, but the core stays frozen until the resend loads
+    // at edge 25 to 48.
+    set_freeze(1'b1);
+    add_every_event(10);
+    wait_ends(board.ends_seen + 4, 20000, "APB reset while frozen");
+    read_counters(held);
+    add_every_event(40);
+    wait_ends(board.ends_seen + 4, 20000, "APB reset while frozen");
+    events_before = board.rays_seen + board.beats_seen;
+    apb_reset_assert();
+    #(RESET_MIN_NS + random_real(0.0, 20.0));
+    if (board.rays_seen + board.beats_seen == events_before)
+      board.fail("testbench: no ray or candidate beat taken during the APB reset");
+    apb_reset_release();
+    fork
+      begin
+        apb_transfer(1'b0, REG_JOBS, '0, 1'b0, value, error, aborted);
+        jobs_at_read = board.ends_seen;
+      end
+      begin
+        wait_cycles(20);
+        low = counted_low();
+        wait_cycles(32);
+        high = counted_high();
+      end
+    join
+    if (aborted || error || value < held[0] || value > held[0] + 32'(jobs_at_read > int'(low[0]) ? jobs_at_read - int'(low[0]) : 0))
+      board.fail($sformatf("JOBS read in the first cycle after an APB reset while frozen: %0d, pslverr %b, held at %0d",
+                           value, error, held[0]));
+    apb_expect(REG_CONTROL, 32'd0, "APB reset while frozen");
+    apb_write(REG_STALL_THRESHOLD, 1);
+    wait_idle(40000, "APB reset while frozen");
+    read_counters(values);
+    counts_since(held, low, high, counted_low(), counted_high(), expected_low, expected_high);
+    expect_counts("APB reset while frozen, counting resumed by the resend", values, expected_low, expected_high);
+
+    // both resets: the resend carries 0, so the counters clear and count from the release
+    set_freeze(1'b1);
+    add_every_event(20);
+    wait_ends(board.ends_seen + 6, 20000, "both resets while frozen");
+    both_resets_assert();
+    add_every_event(20);
+    #(RESET_MIN_NS);
+    settle_off_edges();
+    rst_core_n = 1'b1;
+    rst_apb_n = 1'b1;
+    apb_transfer(1'b0, REG_CANDIDATES, '0, 1'b0, value, error, aborted);
+    if (aborted || (!error && value > board.beats_seen))
+      board.fail($sformatf("CANDIDATES read in the first cycle after both resets while frozen: %0d, pslverr %b", value,
+                           error));
+    apb_expect(REG_CONTROL, 32'd0, "both resets while frozen");
+    apb_write(REG_STALL_THRESHOLD, 1);
+    wait_idle(40000, "both resets while frozen");
+    read_counters(values);
+    low = counted_low();
+    high = counted_high();
+    high[STALL_COUNTER] = 32'hffff_ffff;
+    expect_counts("both resets while frozen", values, low, high);
+    check_idle("freeze and resets");
+  endtask
+
   // watchdog
   initial begin
     #1;
@@ -1927,31 +2368,51 @@
     end
   end
 
+  // A run may name several tests, separated by commas, which run one after the other. Revision 2
+  // adds no run, because the bench keeps twelve, so its two tests follow two of the base's.
+  string tests [$];
+
   initial begin
+    int first;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     random_seed(seed);
-    if (test_name == "apb_reset" || test_name == "core_reset")
-      watchdog_ns = 150000.0;
+    if (test_name == "latency")
+      test_name = "latency,freeze";
+    else if (test_name == "both_resets")
+      test_name = "both_resets,freeze_resets";
+    first = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name.getc(k) == ",") begin
+        tests.push_back(test_name.substr(first, k - 1));
+        first = k + 1;
+      end
+    watchdog_ns = 0.0;
+    foreach (tests[t])
+      watchdog_ns += (tests[t] == "apb_reset" || tests[t] == "core_reset" || tests[t] == "freeze"
+                      || tests[t] == "freeze_resets") ? 150000.0 : 40000.0;
     foreach (board.latency_end_max[l])
       board.latency_end_max[l] = 0;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     power_on();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "stall": test_stall();
-      "banks": test_banks();
-      "cull": test_cull();
-      "special": test_special();
-      "malformed": test_malformed();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "both_resets": test_both_resets();
-      "latency": test_latency();
-      "schedule": test_schedule();
-      default: board.fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[t])
+      case (tests[t])
+        "workload": test_workload();
+        "random": test_random();
+        "stall": test_stall();
+        "banks": test_banks();
+        "cull": test_cull();
+        "special": test_special();
+        "malformed": test_malformed();
+        "core_reset": test_core_reset();
+        "apb_reset": test_apb_reset();
+        "both_resets": test_both_resets();
+        "latency": test_latency();
+        "schedule": test_schedule();
+        "freeze": test_freeze();
+        "freeze_resets": test_freeze_resets();
+        default: board.fail($sformatf("unknown test %s", tests[t]));
+      endcase
     finish_run();
   end
 
--- a/tb/dsc_culler_tb_pkg.sv
+++ b/tb/dsc_culler_tb_pkg.sv
@@ -443,6 +443,20 @@
     int ends_seen;
     int mask_bits_seen;
 
+    // counted events of jobs whose last descriptor beat was accepted, and of jobs that ended
+    int accepted_jobs;
+    int accepted_flags;
+    int accepted_parents;
+    int accepted_rejected;
+    int accepted_special;
+    int accepted_pyramid_low;
+    int accepted_pyramid_high;
+    int ended_parents;
+    int ended_rejected;
+    int ended_special;
+    int ended_pyramid_low;
+    int ended_pyramid_high;
+
     // configuration as the APB side holds it
     bit accept_all_setting;
 
@@ -541,6 +555,28 @@
       beats_seen = 0;
       ends_seen = 0;
       mask_bits_seen = 0;
+      accepted_jobs = 0;
+      accepted_flags = 0;
+      accepted_parents = 0;
+      accepted_rejected = 0;
+      accepted_special = 0;
+      accepted_pyramid_low = 0;
+      accepted_pyramid_high = 0;
+      ended_parents = 0;
+      ended_rejected = 0;
+      ended_special = 0;
+      ended_pyramid_low = 0;
+      ended_pyramid_high = 0;
+    endfunction
+
+    function void descriptor_accepted(job_entry job, bit flagged);
+      accepted_jobs++;
+      accepted_flags += int'(flagged);
+      accepted_parents += int'(job.result.parents_tested);
+      accepted_rejected += int'(job.result.status == MODEL_JOB_REJECTED);
+      accepted_special += int'(job.result.status == MODEL_JOB_SPECIAL);
+      accepted_pyramid_low += int'(job.result.status == MODEL_JOB_PYRAMID);
+      accepted_pyramid_high += int'(job.result.pyramid_error);
     endfunction
 
     // job generation
@@ -746,6 +782,11 @@
         if (job.check_corners && job.mask_bits > 16)
           fail($sformatf("centre hit on a flat map passed %0d micro-triangles", job.mask_bits));
         jobs_open.delete(ray_id);
+        ended_parents += int'(job.result.parents_tested);
+        ended_rejected += int'(job.result.status == MODEL_JOB_REJECTED);
+        ended_special += int'(job.result.status == MODEL_JOB_SPECIAL);
+        ended_pyramid_low += int'(job.result.status == MODEL_JOB_PYRAMID);
+        ended_pyramid_high += int'(job.result.pyramid_error);
         ends_seen++;
         run_jobs++;
       end
