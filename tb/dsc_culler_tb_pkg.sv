`timescale 1ns/1ps

package dsc_culler_tb_pkg;

  import dsc_model_pkg::*;

  // scene kinds
  localparam int SCENE_HIT = 0;
  localparam int SCENE_NEAR_MISS = 1;
  localparam int SCENE_FAR_MISS = 2;
  localparam int SCENE_BEHIND = 3;
  localparam int SCENE_BEYOND = 4;
  localparam int SCENE_CENTROID = 5;

  // pyramid kinds
  localparam int PYRAMID_ROUGH = 0;
  localparam int PYRAMID_FLAT = 1;
  localparam int PYRAMID_RANDOM = 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_STALL_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_JOBS = 12'h020;
  localparam logic [11:0] REG_RAYS = 12'h024;
  localparam logic [11:0] REG_PARENTS = 12'h028;
  localparam logic [11:0] REG_CANDIDATES = 12'h02c;
  localparam logic [11:0] REG_JOBS_REJECTED = 12'h030;
  localparam logic [11:0] REG_JOBS_SPECIAL = 12'h034;
  localparam logic [11:0] REG_ERR_PYRAMID = 12'h038;
  localparam logic [11:0] REG_ERR_FRAMING = 12'h03c;
  localparam logic [11:0] REG_ERR_FILL = 12'h040;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h044;

  localparam int MAX_WORDS = 85;

  // Beats of a job reach the port within this many cycles of its last descriptor beat, when the
  // job runs alone without back-pressure: setup, then per level the loop and a queue pass.
  localparam int LATENCY_SETUP_CYCLES = 64;
  localparam int LATENCY_LEVEL_CYCLES = 16;

  // xorshift generator, seeded from +seed
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;
    repeat (8)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned draw;
    if (high <= low)
      return low;
    draw = random_word();
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    int unsigned draw;
    draw = random_word() >> 8;
    return low + (high - low) * (real'(draw) / 16777216.0);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // real to FP32, truncated toward zero, flushed below the normal range
  function automatic logic [31:0] fp32(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (value == 0.0 || exponent <= 0)
      return {bits[63], 31'd0};
    if (exponent >= 255)
      return {bits[63], 8'hff, 23'd0};
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  function automatic int parents_of(int levels);
    return ((4 ** levels) - 1) / 3;
  endfunction

  function automatic int level_of(int tree_index);
    int level;
    level = 0;
    while (tree_index > 0) begin
      tree_index = (tree_index - 1) / 4;
      level++;
    end
    return level;
  endfunction

  function automatic int popcount4(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [10:0] unorm(real value);
    if (value <= 0.0)
      return 11'd0;
    if (value >= 1.0)
      return 11'd2047;
    return 11'(int'(value * 2047.0));
  endfunction

  class pyramid_entry;
    logic [127:0] words [MAX_WORDS];
    int count;
    int sent;

    function new();
      foreach (words[p])
        words[p] = '0;
      count = 0;
      sent = 0;
    endfunction

    // Rough pyramids keep each child's range around the middle height, with a half-width of
    // spread * 2^-level, so culling follows the child's size as it would for a smooth map.
    static function pyramid_entry build(int kind, int word_count, real spread, int extra_words);
      pyramid_entry pyramid;
      real middle;
      pyramid = new();
      middle = 0.5;
      for (int p = 0; p < word_count && p < MAX_WORDS; p++) begin
        logic [127:0] word;
        for (int k = 0; k < 4; k++)
          word[32 * k +: 32] = random_word();
        for (int c = 0; c < 4; c++) begin
          logic [10:0] low;
          logic [10:0] high;
          real half;
          half = spread * (2.0 ** (-level_of(4 * p + 1 + c)));
          case (kind)
            PYRAMID_FLAT: begin
              low = 11'd1024;
              high = 11'd1024;
            end
            PYRAMID_RANDOM: begin
              low = 11'(random_range(0, 2047));
              high = 11'(random_range(0, 2047));
            end
            default: begin
              low = unorm(middle - half - random_real(0.0, 0.02));
              high = unorm(middle + half + random_real(0.0, 0.02));
            end
          endcase
          word[22 * c +: 11] = low;
          word[22 * c + 11 +: 11] = high;
        end
        pyramid.words[p] = word;
      end
      pyramid.count = (word_count > MAX_WORDS) ? MAX_WORDS : word_count;
      pyramid.sent = word_count + extra_words;
      return pyramid;
    endfunction
  endclass

  function automatic pyramid_entry build_pyramid(int kind, int word_count, real spread, int extra_words);
    return pyramid_entry::build(kind, word_count, spread, extra_words);
  endfunction

  class job_entry;
    model_job_t result;
    int open_beats [logic [63:0]];
    int levels;
    longint descriptor_cycle;
    bit check_corners;
    int mask_bits;

    function new();
      descriptor_cycle = -1;
      check_corners = 1'b0;
      mask_bits = 0;
    endfunction
  endclass


  class scene;
    real origin [3];
    real direction [3];
    real tmax;
    real vertex [3][3];
    real offset [3][3];
    real scale;
    real bias;

    function logic [255:0] ray_data(logic [23:0] ray_id);
      logic [255:0] data;
      data = '0;
      for (int k = 0; k < 3; k++) begin
        data[32 * k +: 32] = fp32(origin[k]);
        data[96 + 32 * k +: 32] = fp32(direction[k]);
      end
      data[223:192] = fp32(tmax);
      data[247:224] = ray_id;
      data[255:248] = 8'hc3;
      return data;
    endfunction

    function logic [639:0] record();
      logic [639:0] data;
      for (int i = 0; i < 3; i++)
        for (int k = 0; k < 3; k++) begin
          data[96 * i + 32 * k +: 32] = fp32(vertex[i][k]);
          data[288 + 96 * i + 32 * k +: 32] = fp32(offset[i][k]);
        end
      data[607:576] = fp32(scale);
      data[639:608] = fp32(bias);
      return data;
    endfunction

    // The triangle is built in a local frame with the ray near +z and then mapped to the world by
    // a random axis order, signs and shift, so every dominant axis and sign is exercised.
    static function scene build(int kind, real tilt, real scale_factor);
      scene result;
      real side;
      real local_vertex [3][3];
      real local_offset [3][3];
      real local_origin [3];
      real local_direction [3];
      real target [3];
      real u;
      real v;
      real angle;
      real length;
      real distance;
      real full_scale;

      result = new();
      side = random_real(2.0, 6.0);
      full_scale = scale_factor * side;
      foreach (local_vertex[i, k])
        local_vertex[i][k] = 0.0;
      local_vertex[1][0] = side;
      local_vertex[1][1] = side * random_real(-0.2, 0.2);
      local_vertex[1][2] = side * random_real(-0.1, 0.1);
      local_vertex[2][0] = side * random_real(-0.2, 0.5);
      local_vertex[2][1] = side;
      local_vertex[2][2] = side * random_real(-0.1, 0.1);
      for (int i = 0; i < 3; i++) begin
        local_offset[i][0] = random_real(-0.03, 0.03);
        local_offset[i][1] = random_real(-0.03, 0.03);
        local_offset[i][2] = 1.0;
      end

      // hit point in barycentric coordinates
      case (kind)
        SCENE_NEAR_MISS: begin
          if (random_chance(50)) begin
            u = random_real(0.5, 0.8);
            v = 1.0 - u + random_real(0.05, 0.3);
          end else begin
            u = random_real(-0.3, -0.05);
            v = random_real(0.1, 0.8);
          end
        end
        SCENE_FAR_MISS: begin
          u = random_real(3.0, 6.0);
          v = random_real(-4.0, 4.0);
        end
        SCENE_CENTROID: begin
          u = 1.0 / 3.0 + random_real(-0.01, 0.01);
          v = 1.0 / 3.0 + random_real(-0.01, 0.01);
        end
        default: begin
          do begin
            u = random_real(0.02, 0.96);
            v = random_real(0.02, 0.96);
          end while (u + v > 0.98);
        end
      endcase
      for (int k = 0; k < 3; k++)
        target[k] = local_vertex[0][k] + u * (local_vertex[1][k] - local_vertex[0][k])
                    + v * (local_vertex[2][k] - local_vertex[0][k]);

      angle = random_real(0.0, 6.283185307);
      length = random_real(0.5, 2.0);
      local_direction[0] = tilt * $cos(angle) * length;
      local_direction[1] = tilt * $sin(angle) * length;
      local_direction[2] = length;
      distance = 0.5 * full_scale + random_real(3.0, 8.0);
      for (int k = 0; k < 3; k++) begin
        if (kind == SCENE_BEHIND)
          local_origin[k] = target[k] + distance * local_direction[k] / length;
        else
          local_origin[k] = target[k] - distance * local_direction[k] / length;
      end

      result.place(local_origin, local_direction, local_vertex, local_offset, 1'b0);
      result.scale = full_scale;
      result.bias = -0.5 * full_scale;
      if (kind == SCENE_BEYOND)
        result.tmax = (distance - 0.5 * full_scale - 2.0) / length * 0.5;
      else
        result.tmax = 1000.0;
      return result;
    endfunction

    // axis order, signs and shift
    function void place(real local_origin [3], real local_direction [3], real local_vertex [3][3],
                        real local_offset [3][3], bit whole_shift);
      int axis [3];
      real sign [3];
      real shift [3];
      int first;
      first = random_range(0, 2);
      axis[2] = first;
      axis[0] = (first + 1) % 3;
      axis[1] = (first + 2) % 3;
      if (random_chance(50)) begin
        int swap;
        swap = axis[0];
        axis[0] = axis[1];
        axis[1] = swap;
      end
      for (int k = 0; k < 3; k++) begin
        sign[k] = random_chance(50) ? -1.0 : 1.0;
        shift[k] = whole_shift ? real'(random_range(-8, 8)) : random_real(-8.0, 8.0);
      end
      for (int k = 0; k < 3; k++) begin
        origin[axis[k]] = sign[k] * local_origin[k] + shift[k];
        direction[axis[k]] = sign[k] * local_direction[k];
        for (int i = 0; i < 3; i++) begin
          vertex[i][axis[k]] = sign[k] * local_vertex[i][k] + shift[k];
          offset[i][axis[k]] = sign[k] * local_offset[i][k];
        end
      end
    endfunction

    // Integer triangles hit exactly at a vertex (target 0 to 2) or an edge midpoint (3 to 5), with
    // shear constants of 0 or a power of two and the displacement along the ray. Every setup value
    // is then exact and DX and DY are zero, so children that touch the hit point have a bound of
    // exactly zero, which random scenes almost never give.
    static function scene build_exact(int target);
      scene result;
      int side;
      int height;
      int steps;
      int depth;
      real scale;
      real local_vertex [3][3];
      real local_offset [3][3];
      real local_origin [3];
      real local_direction [3];
      real point [3];

      result = new();
      side = 2 * random_range(1, 8);
      height = random_range(4, 12);
      local_vertex[0] = '{0.0, 0.0, real'(height)};
      local_vertex[1] = '{real'(side), real'(random_range(-2, 2)), real'(height + random_range(-2, 2))};
      local_vertex[2] = '{real'(random_range(-2, side)), real'(side), real'(height + random_range(-2, 2))};
      case (target)
        0, 1, 2:
          point = local_vertex[target];
        default:
          for (int k = 0; k < 3; k++)
            point[k] = 0.5 * (local_vertex[(target - 3) % 3][k] + local_vertex[(target - 2) % 3][k]);
      endcase

      depth = 2 ** random_range(1, 2);
      local_direction = '{real'(random_range(-1, 1)), real'(random_range(-1, 1)), real'(depth)};
      steps = random_range(2, 6);
      for (int k = 0; k < 3; k++)
        local_origin[k] = point[k] - steps * local_direction[k];
      for (int i = 0; i < 3; i++)
        local_offset[i] = local_direction;
      result.place(local_origin, local_direction, local_vertex, local_offset, 1'b1);
      scale = real'(random_range(0, 2));
      result.scale = scale;
      result.bias = -0.5 * scale;
      result.tmax = 1000.0;
      return result;
    endfunction
  endclass

  function automatic scene build_scene(int kind, real tilt, real scale_factor);
    return scene::build(kind, tilt, scale_factor);
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] bits;
    bits[127:0] = random_bits128();
    bits[255:128] = random_bits128();
    return bits;
  endfunction

  function automatic logic [127:0] random_bits128();
    logic [127:0] bits;
    for (int k = 0; k < 4; k++)
      bits[32 * k +: 32] = random_word();
    return bits;
  endfunction

  function automatic logic [31:0] random_info_tail();
    logic [31:0] value;
    value = random_word();
    value[0] = 1'b0;
    return value;
  endfunction

  class scoreboard;
    int error_count;
    string first_error;
    longint cycle;
    int lanes;

    logic [255:0] ray_queue [$];
    logic [160:0] desc_queue [$];
    logic [128:0] fill_queue [$];

    // cleared by a core reset
    job_entry jobs_open [int];
    job_entry descriptor_jobs [$];
    pyramid_entry pyramids [$];
    int bound_pyramid;
    int flagged_count;
    int bound_levels;
    int expected_jobs;
    int expected_parents;
    int expected_rejected;
    int expected_special;
    int expected_pyramid_low;
    int expected_pyramid_high;
    int expected_framing;
    int expected_fill;
    int rays_seen;
    int beats_seen;
    int ends_seen;
    int mask_bits_seen;

    // configuration as the APB side holds it
    bit accept_all_setting;

    int unsigned next_ray_id;
    int unsigned next_triangle_id;

    // whole run, across resets
    int run_sent;
    int run_jobs;
    int run_beats;
    int run_mask_bits;
    int run_parents;
    int run_rejected;
    int run_special;
    int run_accept_all;

    bit latency_check;
    int latency_end_max [5];
    int latency_beat_max;
    int latency_any_end_max;
    bit last_beat_inside_job;

    function new();
      error_count = 0;
      first_error = "";
      cycle = 0;
      lanes = 2;
      accept_all_setting = 1'b0;
      next_ray_id = 1;
      next_triangle_id = 24'h5a0001;
      latency_check = 1'b0;
      foreach (latency_end_max[l])
        latency_end_max[l] = 0;
      latency_beat_max = 0;
      latency_any_end_max = 0;
      last_beat_inside_job = 1'b0;
      run_sent = 0;
      run_jobs = 0;
      run_beats = 0;
      run_mask_bits = 0;
      run_parents = 0;
      run_rejected = 0;
      run_special = 0;
      run_accept_all = 0;
      flush();
    endfunction

    static function string register_name(logic [11:0] address);
      case (address)
        REG_ID: return "ID";
        REG_PARAMS: return "PARAMS";
        REG_STALL_THRESHOLD: return "STALL_THRESHOLD";
        REG_CONTROL: return "CONTROL";
        REG_STATUS: return "STATUS";
        REG_JOBS: return "JOBS";
        REG_RAYS: return "RAYS";
        REG_PARENTS: return "PARENTS";
        REG_CANDIDATES: return "CANDIDATES";
        REG_JOBS_REJECTED: return "JOBS_REJECTED";
        REG_JOBS_SPECIAL: return "JOBS_SPECIAL";
        REG_ERR_PYRAMID: return "ERR_PYRAMID";
        REG_ERR_FRAMING: return "ERR_FRAMING";
        REG_ERR_FILL: return "ERR_FILL";
        REG_STALL_CYCLES: return "STALL_CYCLES";
        default: return $sformatf("0x%03h", address);
      endcase
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count == 1)
        first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      if (error_count <= 20)
        $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    endfunction

    function void flush();
      ray_queue.delete();
      desc_queue.delete();
      fill_queue.delete();
      jobs_open.delete();
      descriptor_jobs.delete();
      pyramids.delete();
      bound_pyramid = -1;
      flagged_count = 0;
      bound_levels = 0;
      expected_jobs = 0;
      expected_parents = 0;
      expected_rejected = 0;
      expected_special = 0;
      expected_pyramid_low = 0;
      expected_pyramid_high = 0;
      expected_framing = 0;
      expected_fill = 0;
      rays_seen = 0;
      beats_seen = 0;
      ends_seen = 0;
      mask_bits_seen = 0;
    endfunction

    // job generation
    function void add_pyramid(pyramid_entry pyramid);
      pyramids.push_back(pyramid);
      for (int p = 0; p < pyramid.sent; p++) begin
        logic [127:0] word;
        word = (p < MAX_WORDS) ? pyramid.words[p] : random_bits128();
        fill_queue.push_back({p == pyramid.sent - 1, word});
      end
      if (pyramid.sent > MAX_WORDS)
        expected_fill += pyramid.sent - MAX_WORDS;
    endfunction

    function void add_descriptor_beats(logic [639:0] record, logic [31:0] info, bit completes);
      for (int k = 0; k < 5; k++) begin
        logic [31:0] beat_info;
        beat_info = (k == 0) ? info : random_info_tail();
        desc_queue.push_back({completes && k == 4, beat_info, record[128 * k +: 128]});
      end
    endfunction

    function job_entry add_job_raw(logic [255:0] ray, logic [639:0] record, logic [31:0] info);
      job_entry job;
      model_pyramid_t words;
      int count;
      logic [63:0] beats [$];
      int ray_id;

      if (info[3]) begin
        bound_pyramid = flagged_count;
        flagged_count++;
        if (bound_pyramid >= pyramids.size())
          fail("testbench: flagged descriptor generated before its pyramid");
      end
      foreach (words[p])
        words[p] = '0;
      count = MODEL_NO_PYRAMID;
      if (bound_pyramid >= 0 && bound_pyramid < pyramids.size()) begin
        words = pyramids[bound_pyramid].words;
        count = pyramids[bound_pyramid].count;
      end

      job = new();
      job.result = model_job(ray, record, info, words, count, accept_all_setting);
      job.levels = int'(info[2:1]) + 1;
      model_candidates(job.result, beats);
      foreach (beats[b])
        job.open_beats[beats[b]] = 1;

      ray_id = int'(ray[247:224]);
      if (jobs_open.exists(ray_id))
        fail($sformatf("testbench: ray ID %0d reused while open", ray_id));
      jobs_open[ray_id] = job;
      descriptor_jobs.push_back(job);
      ray_queue.push_back(ray);
      add_descriptor_beats(record, info, 1'b1);

      expected_jobs++;
      expected_parents += int'(job.result.parents_tested);
      run_sent++;
      run_parents += int'(job.result.parents_tested);
      run_rejected += int'(job.result.status == MODEL_JOB_REJECTED);
      run_special += int'(job.result.status == MODEL_JOB_SPECIAL);
      run_accept_all += int'(job.result.mode == MODEL_MODE_ACCEPT_ALL);
      if (job.result.status == MODEL_JOB_REJECTED)
        expected_rejected++;
      if (job.result.status == MODEL_JOB_SPECIAL)
        expected_special++;
      if (job.result.status == MODEL_JOB_PYRAMID)
        expected_pyramid_low++;
      if (job.result.pyramid_error)
        expected_pyramid_high++;
      return job;
    endfunction

    function logic [31:0] make_info(int levels, bit new_pyramid);
      logic [31:0] info;
      info = random_word();
      info[31:8] = next_triangle_id[23:0];
      info[3] = new_pyramid;
      info[2:1] = 2'(levels - 1);
      info[0] = 1'b1;
      next_triangle_id = (next_triangle_id * 69069 + 1) & 32'h00ff_ffff;
      return info;
    endfunction

    function logic [23:0] take_ray_id();
      logic [23:0] id;
      id = next_ray_id[23:0];
      next_ray_id++;
      return id;
    endfunction

    function job_entry add_job(scene view, int levels, bit new_pyramid);
      return add_job_raw(view.ray_data(take_ray_id()), view.record(), make_info(levels, new_pyramid));
    endfunction

    function scene random_scene();
      int pick;
      pick = random_range(0, 99);
      if (pick < 70)
        return build_scene(SCENE_HIT, random_real(0.0, 0.6), random_real(0.2, 3.0));
      if (pick < 80)
        return build_scene(SCENE_NEAR_MISS, random_real(0.0, 0.4), random_real(0.2, 2.0));
      if (pick < 88)
        return build_scene(SCENE_FAR_MISS, random_real(0.0, 0.4), random_real(0.2, 2.0));
      if (pick < 94)
        return build_scene(SCENE_BEHIND, random_real(0.0, 0.4), random_real(0.2, 2.0));
      return build_scene(SCENE_BEYOND, random_real(0.0, 0.4), random_real(0.2, 2.0));
    endfunction

    function pyramid_entry random_pyramid(int levels);
      int pick;
      pick = random_range(0, 9);
      if (pick < 6)
        return build_pyramid(PYRAMID_ROUGH, parents_of(levels), random_real(0.2, 3.0), 0);
      if (pick < 8)
        return build_pyramid(PYRAMID_RANDOM, parents_of(levels), 0.0, 0);
      return build_pyramid(PYRAMID_FLAT, parents_of(levels), 0.0, 0);
    endfunction

    // Mixed traffic: a new pyramid on the first job and then now and again, levels up to the
    // bound pyramid's depth.
    function void add_mixed_jobs(int count, int max_levels, int new_percent);
      for (int n = 0; n < count; n++) begin
        bit flag;
        flag = (bound_levels == 0) || random_chance(new_percent);
        if (flag) begin
          bound_levels = random_range(1, max_levels);
          add_pyramid(random_pyramid(bound_levels));
        end
        void'(add_job(random_scene(), random_range(1, bound_levels), flag));
      end
    endfunction

    function void check_beat(logic [63:0] beat, logic last);
      job_entry job;
      int ray_id;
      logic [3:0] mask;
      int latency;
      int bound;

      beats_seen++;
      run_beats++;
      if ($isunknown({last, beat})) begin
        fail($sformatf("candidate beat has unknown bits: %h end %b", beat, last));
        return;
      end
      ray_id = int'(beat[23:0]);
      mask = beat[57:54];
      mask_bits_seen += popcount4(mask);
      run_mask_bits += popcount4(mask);
      if (!jobs_open.exists(ray_id)) begin
        fail($sformatf("candidate beat %h end %b for ray %0d, which has no open job", beat, last, ray_id));
        return;
      end
      job = jobs_open[ray_id];
      if (beat[63:58] != 6'd0)
        fail($sformatf("candidate beat %h: bits 63:58 not zero", beat));
      if (beat[47:24] != job.result.triangle_id)
        fail($sformatf("candidate beat %h: triangle %h, expected %h for ray %0d",
                       beat, beat[47:24], job.result.triangle_id, ray_id));
      if (job.descriptor_cycle < 0)
        fail($sformatf("candidate beat %h before the job's descriptor was accepted", beat));

      if (mask != 4'd0) begin
        if (!job.open_beats.exists(beat))
          fail($sformatf("candidate beat %h (ray %0d, parent %0d, mask %b) is not expected or repeated; job status %0d",
                         beat, ray_id, beat[53:48], mask, job.result.status));
        else
          job.open_beats.delete(beat);
        if (job.check_corners && ((beat[53:48] == 6'd0 && mask[0]) || (beat[53:48] == 6'd42 && mask[2])
                                  || (beat[53:48] == 6'd63 && mask[3])))
          fail($sformatf("corner micro-triangle passed on for a centre hit: beat %h", beat));
        job.mask_bits += popcount4(mask);
      end else if (!last) begin
        fail($sformatf("empty candidate beat %h without cand_end", beat));
      end else if (!model_end_beat_ok(job.result, beat)) begin
        fail($sformatf("empty end beat %h is not legal for ray %0d", beat, ray_id));
      end

      if (latency_check) begin
        latency = int'(cycle - job.descriptor_cycle);
        bound = LATENCY_SETUP_CYCLES + LATENCY_LEVEL_CYCLES * job.levels
                + (4 / lanes) * int'(job.result.parents_tested);
        if (latency > latency_beat_max)
          latency_beat_max = latency;
        if (latency > bound)
          fail($sformatf("beat %h arrived %0d cycles after its descriptor, bound %0d", beat, latency, bound));
        if (last && latency > latency_end_max[job.levels])
          latency_end_max[job.levels] = latency;
      end

      last_beat_inside_job = !last;
      if (last && job.descriptor_cycle >= 0 && int'(cycle - job.descriptor_cycle) > latency_any_end_max)
        latency_any_end_max = int'(cycle - job.descriptor_cycle);

      if (last) begin
        if (job.open_beats.size() != 0)
          fail($sformatf("end beat %h for ray %0d with %0d expected beats missing", beat, ray_id,
                         job.open_beats.size()));
        if (job.check_corners && job.mask_bits > 16)
          fail($sformatf("centre hit on a flat map passed %0d micro-triangles", job.mask_bits));
        jobs_open.delete(ray_id);
        ends_seen++;
        run_jobs++;
      end
    endfunction

    function void add_partial_descriptor(int beats);
      logic [639:0] record;
      for (int k = 0; k < 5; k++)
        record[128 * k +: 128] = random_bits128();
      for (int k = 0; k < beats; k++) begin
        logic [31:0] beat_info;
        beat_info = (k == 0) ? make_info(random_range(1, 4), 1'b0) : random_info_tail();
        desc_queue.push_back({1'b0, beat_info, record[128 * k +: 128]});
      end
    endfunction

    function void add_stray_beats(int beats);
      for (int k = 0; k < beats; k++)
        desc_queue.push_back({1'b0, random_info_tail(), random_bits128()});
      expected_framing += beats;
    endfunction

    // A one-level job on the bound pyramid whose beats differ between normal and accept-all
    // modes, so the mode it was admitted with shows in its beats.
    function void add_check_job();
      model_job_t trial;
      logic [255:0] ray;
      logic [639:0] record;
      logic [31:0] info;
      for (int tries = 0; tries < 50; tries++) begin
        scene view;
        view = build_scene(SCENE_HIT, 0.3, 0.5);
        ray = view.ray_data(take_ray_id());
        record = view.record();
        info = make_info(1, 1'b0);
        trial = model_job(ray, record, info, pyramids[bound_pyramid].words, pyramids[bound_pyramid].count, 1'b0);
        if (trial.status == MODEL_JOB_NORMAL && trial.leaf_mask[0] != 4'hf)
          break;
      end
      if (!(trial.status == MODEL_JOB_NORMAL && trial.leaf_mask[0] != 4'hf))
        fail("testbench: no one-level job that tells the modes apart");
      void'(add_job_raw(ray, record, info));
    endfunction

    function void summary();
      $display("jobs sent %0d (rejected %0d, special %0d, accept-all %0d), ended %0d", run_sent, run_rejected,
               run_special, run_accept_all, run_jobs);
      $display("expected parents %0d, candidate beats %0d, micro-triangles %0d", run_parents, run_beats, run_mask_bits);
    endfunction

    function real survivors_per_parent();
      if (expected_parents == 0)
        return 0.0;
      return real'(expected_parents - ends_seen + mask_bits_seen) / real'(expected_parents);
    endfunction
  endclass

endpackage
