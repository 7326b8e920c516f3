// Sampling and query core testbench

module fps_core_tb;

  localparam int LANES = 16;

  logic clk = 1'b0;
  logic core_reset;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // Job interface, as the core link drives it
  logic job_start;
  logic [12:0] job_points;
  logic [10:0] job_centroids;
  logic [11:0] job_first;
  logic [33:0] job_radius_sq;
  logic job_busy;
  logic [1:0] job_phase;
  logic job_end;
  logic [31:0] load_cycles;
  logic [31:0] sample_cycles;
  logic [31:0] query_cycles;
  logic [31:0] iteration_max;

  // Compaction and FIFO side, modelled here
  logic stall;
  logic buffer_release;
  logic compaction_idle;
  logic fifo_empty;

  // Load stream
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;

  // Wiring as in the top level
  logic load_start;
  logic load_done;
  logic point_read;
  logic [7:0] point_address;
  logic attribute_read;
  logic [7:0] attribute_address;
  logic [255:0] read_x;
  logic [255:0] read_y;
  logic [255:0] read_z;
  logic [255:0] read_attribute;
  logic minimum_read;
  logic [7:0] minimum_read_address;
  logic minimum_write;
  logic [7:0] minimum_write_address;
  logic write_set_b;
  logic pipeline_enable;
  logic sample_enable;
  logic query_enable;
  logic [LANES-1:0] lane_present;
  logic first_sweep;
  logic [LANES/4*16-1:0] centroid_x;
  logic [LANES/4*16-1:0] centroid_y;
  logic [LANES/4*16-1:0] centroid_z;
  logic [LANES/4*34-1:0] radius_sq;
  logic argmax_valid;
  logic argmax_last;
  logic [7:0] argmax_word;
  logic winner_valid;
  logic [7:0] winner_word;
  logic [3:0] winner_lane;
  logic query_valid;
  logic [9:0] query_group;
  logic [7:0] query_word;
  logic query_last;
  logic load_write;
  logic [7:0] load_address;
  logic [255:0] load_x;
  logic [255:0] load_y;
  logic [255:0] load_z;
  logic [255:0] load_attribute;
  logic [LANES*32-1:0] old_minimum;
  logic [LANES*32-1:0] new_minimum;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0][16:0] offset_x;
  logic [LANES-1:0][16:0] offset_y;
  logic [LANES-1:0][16:0] offset_z;

  fps_control #(
    .LANES(LANES)
  ) u_control (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(scan_en),
    .stall(stall),
    .job_start(job_start),
    .job_points(job_points),
    .job_centroids(job_centroids),
    .job_first(job_first),
    .job_radius_sq(job_radius_sq),
    .job_busy(job_busy),
    .job_phase(job_phase),
    .job_end(job_end),
    .load_cycles(load_cycles),
    .sample_cycles(sample_cycles),
    .query_cycles(query_cycles),
    .iteration_max(iteration_max),
    .load_start(load_start),
    .load_done(load_done),
    .point_read(point_read),
    .point_address(point_address),
    .attribute_read(attribute_read),
    .attribute_address(attribute_address),
    .read_x(read_x),
    .read_y(read_y),
    .read_z(read_z),
    .minimum_read(minimum_read),
    .minimum_read_address(minimum_read_address),
    .minimum_write(minimum_write),
    .minimum_write_address(minimum_write_address),
    .write_set_b(write_set_b),
    .pipeline_enable(pipeline_enable),
    .sample_enable(sample_enable),
    .query_enable(query_enable),
    .lane_present(lane_present),
    .first_sweep(first_sweep),
    .centroid_x(centroid_x),
    .centroid_y(centroid_y),
    .centroid_z(centroid_z),
    .radius_sq(radius_sq),
    .argmax_valid(argmax_valid),
    .argmax_last(argmax_last),
    .argmax_word(argmax_word),
    .winner_valid(winner_valid),
    .winner_word(winner_word),
    .winner_lane(winner_lane),
    .query_valid(query_valid),
    .query_group(query_group),
    .query_word(query_word),
    .query_last(query_last),
    .buffer_release(buffer_release),
    .compaction_idle(compaction_idle),
    .fifo_empty(fifo_empty)
  );

  fps_load_unit u_load_unit (
    .clk(clk),
    .core_reset(core_reset),
    .load_start(load_start),
    .job_points(job_points),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .write(load_write),
    .write_address(load_address),
    .write_x(load_x),
    .write_y(load_y),
    .write_z(load_z),
    .write_attribute(load_attribute),
    .load_done(load_done)
  );

  fps_point_store u_point_store (
    .clk(clk),
    .test_enable(scan_en),
    .stall(stall),
    .load_write(load_write),
    .load_address(load_address),
    .load_x(load_x),
    .load_y(load_y),
    .load_z(load_z),
    .load_attribute(load_attribute),
    .read_request(point_read),
    .read_address(point_address),
    .attribute_request(attribute_read),
    .attribute_address(attribute_address),
    .read_x(read_x),
    .read_y(read_y),
    .read_z(read_z),
    .read_attribute(read_attribute)
  );

  fps_min_store u_min_store (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(scan_en),
    .stall(stall),
    .write_set_b(write_set_b),
    .read_request(minimum_read),
    .read_address(minimum_read_address),
    .write_request(minimum_write),
    .write_address(minimum_write_address),
    .write_data(new_minimum),
    .read_data(old_minimum)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fps_distance_lane u_lane (
      .clk(clk),
      .enable(pipeline_enable),
      .sample_enable(sample_enable),
      .query_enable(query_enable),
      .point_x(read_x[16*lane +: 16]),
      .point_y(read_y[16*lane +: 16]),
      .point_z(read_z[16*lane +: 16]),
      .centroid_x(centroid_x[16*(lane/4) +: 16]),
      .centroid_y(centroid_y[16*(lane/4) +: 16]),
      .centroid_z(centroid_z[16*(lane/4) +: 16]),
      .radius_sq(radius_sq[34*(lane/4) +: 34]),
      .present(lane_present[lane]),
      .first_sweep(first_sweep),
      .old_minimum(old_minimum[32*lane +: 32]),
      .minimum(new_minimum[32*lane +: 32]),
      .hit(lane_hit[lane]),
      .offset_x(offset_x[lane]),
      .offset_y(offset_y[lane]),
      .offset_z(offset_z[lane])
    );
  end

  fps_argmax_tree #(
    .LANES(LANES)
  ) u_argmax_tree (
    .clk(clk),
    .core_reset(core_reset),
    .enable(sample_enable),
    .in_valid(argmax_valid),
    .in_last(argmax_last),
    .in_word(argmax_word),
    .minimum(new_minimum),
    .winner_valid(winner_valid),
    .winner_word(winner_word),
    .winner_lane(winner_lane)
  );

  // Cloud and reference
  logic signed [15:0] cloud_x [4096];
  logic signed [15:0] cloud_y [4096];
  logic signed [15:0] cloud_z [4096];
  logic [15:0] cloud_attribute [4096];
  int reference [1024];

  int errors = 0;
  int jobs_passed = 0;

  function automatic longint distance(input int a, input int b);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'(cloud_x[a]) - longint'(cloud_x[b]);
    dy = longint'(cloud_y[a]) - longint'(cloud_y[b]);
    dz = longint'(cloud_z[a]) - longint'(cloud_z[b]);
    return dx * dx + dy * dy + dz * dz;
  endfunction

  // Farthest-point sampling with saturated minima, ties to the lower index
  task automatic sample_reference(input int points, input int centroids, input int first);
    longint minimum [4096];
    longint best;
    int best_index;
    longint candidate;
    for (int index = 0; index < points; index++) begin
      minimum[index] = 64'hffffffff;
    end
    reference[0] = first;
    for (int k = 1; k < centroids; k++) begin
      best = -1;
      best_index = 0;
      for (int index = 0; index < points; index++) begin
        candidate = distance(index, reference[k-1]);
        if (candidate > 64'hffffffff) begin
          candidate = 64'hffffffff;
        end
        if (candidate < minimum[index]) begin
          minimum[index] = candidate;
        end
        if (minimum[index] > best) begin
          best = minimum[index];
          best_index = index;
        end
      end
      reference[k] = best_index;
    end
  endtask

  // Cloud shapes
  task automatic make_cloud(input int points, input int shape);
    for (int index = 0; index < points; index++) begin
      case (shape)
        0: begin
          cloud_x[index] = 16'($urandom);
          cloud_y[index] = 16'($urandom);
          cloud_z[index] = 16'($urandom);
        end
        1: begin
          // Few distinct positions, so minima tie
          cloud_x[index] = 16'(int'($urandom_range(0, 3)) * 100);
          cloud_y[index] = 16'(int'($urandom_range(0, 3)) * 100);
          cloud_z[index] = 16'sd0;
        end
        2: begin
          // Corners of the range, so distances saturate
          cloud_x[index] = $urandom_range(0, 1) ? 16'sh7fff : 16'sh8000;
          cloud_y[index] = $urandom_range(0, 1) ? 16'sh7fff : 16'sh8000;
          cloud_z[index] = $urandom_range(0, 1) ? 16'sh7fff : 16'sh8000;
        end
        default: begin
          cloud_x[index] = 16'(int'($urandom_range(0, 2000)) - 1000);
          cloud_y[index] = 16'(int'($urandom_range(0, 2000)) - 1000);
          cloud_z[index] = 16'(int'($urandom_range(0, 400)) - 200);
        end
      endcase
      cloud_attribute[index] = 16'($urandom);
    end
  endtask

  // Stall and compaction model
  // Stall follows a random pattern in query, and in sampling too when asked, which the spec never
  // does but which must not change the result.
  int stall_percent_query;
  int stall_percent_sample;
  int release_delay;
  int release_time [$];
  int outstanding;
  int cycle;
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall <= 1'b0;
    end else if (job_phase == 2'd3) begin
      stall <= $urandom_range(0, 99) < stall_percent_query;
    end else if (job_phase == 2'd2) begin
      stall <= $urandom_range(0, 99) < stall_percent_sample;
    end else begin
      stall <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign buffer_release = release_time.size() != 0 && release_time[0] == cycle;
  assign compaction_idle = outstanding == 0;
  assign fifo_empty = drain == 2'd0;

  // Query word checks
  int query_words;
  int group_expected;
  int word_expected;
  int hits_total;
  int group_start [$];

  always @(posedge clk) begin
    if (!core_reset && !stall && query_valid) begin
      int centroid;
      centroid = reference[group_expected];
      if (int'(query_group) != group_expected || int'(query_word) != word_expected) begin
        $display("ERROR query word: group %0d word %0d, expected group %0d word %0d", query_group, query_word, group_expected, word_expected);
        errors++;
      end
      if (query_last != (int'(query_word) == (int'(job_points) - 1) / 16)) begin
        $display("ERROR query_last %0d at word %0d", query_last, query_word);
        errors++;
      end
      if (word_expected == 0) begin
        if (outstanding >= 2) begin
          $display("ERROR group %0d started with both buffers held", group_expected);
          errors++;
        end
        outstanding++;
        group_start.push_back(cycle);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        logic expected_hit;
        index = 16 * int'(query_word) + lane;
        expected_hit = index < int'(job_points) && distance(index, centroid) <= longint'(job_radius_sq);
        if (lane_hit[lane] !== expected_hit) begin
          $display("ERROR group %0d point %0d: hit %0d, expected %0d", group_expected, index, lane_hit[lane], expected_hit);
          errors++;
        end
        if (index < int'(job_points)) begin
          if (offset_x[lane] !== 17'(int'(cloud_x[index]) - int'(cloud_x[centroid])) || offset_y[lane] !== 17'(int'(cloud_y[index]) - int'(cloud_y[centroid])) || offset_z[lane] !== 17'(int'(cloud_z[index]) - int'(cloud_z[centroid]))) begin
            $display("ERROR group %0d point %0d: offsets %h %h %h", group_expected, index, offset_x[lane], offset_y[lane], offset_z[lane]);
            errors++;
          end
          if (read_attribute[16*lane +: 16] !== cloud_attribute[index]) begin
            $display("ERROR group %0d point %0d: attribute %h, expected %h", group_expected, index, read_attribute[16*lane +: 16], cloud_attribute[index]);
            errors++;
          end
        end
        if (expected_hit) begin
          hits_total++;
        end
      end
      query_words++;
      if (query_last) begin
        release_time.push_back(cycle + release_delay);
        group_expected++;
        word_expected = 0;
      end else begin
        word_expected++;
      end
    end
  end

  // Return buffers after their records would have left
  always @(posedge clk) begin
    if (core_reset) begin
      release_time.delete();
      outstanding = 0;
      drain <= 2'd0;
    end else if (buffer_release) begin
      void'(release_time.pop_front());
      outstanding--;
      drain <= 2'd2;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // Sampling observations
  int picked [$];
  int broadcast_cycles [$];

  always @(posedge clk) begin
    if (!core_reset && job_phase == 2'd2 && u_control.advance) begin
      if (u_control.sample_read) begin
        picked.push_back(int'(u_control.centroid_index));
      end
      if (u_control.broadcast_load) begin
        broadcast_cycles.push_back(cycle);
      end
    end
  end

  // Load the cloud with a random or steady source
  task automatic load_cloud(input int points, input bit steady);
    int beat;
    int beats;
    beats = (points + 1) / 2;
    beat = 0;
    while (job_phase == 2'd1) begin
      in_valid = beat < beats && (steady || $urandom_range(0, 3) != 0);
      if (beat < beats) begin
        in_data[63:0] = {cloud_attribute[2*beat], cloud_z[2*beat], cloud_y[2*beat], cloud_x[2*beat]};
        if (2 * beat + 1 < points) begin
          in_data[127:64] = {cloud_attribute[2*beat+1], cloud_z[2*beat+1], cloud_y[2*beat+1], cloud_x[2*beat+1]};
        end else begin
          in_data[127:64] = {4{16'($urandom)}};
        end
      end
      @(posedge clk);
      if (in_valid && in_ready) begin
        beat++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  // Prepare the cloud and the models, then start a job as the core link does
  task automatic start_job(input string name, input int points, input int centroids, input int first, input longint radius, input int shape, input int query_stall, input int sample_stall, input int delay);
    $display("core: job %s, N=%0d M=%0d first=%0d", name, points, centroids, first);
    make_cloud(points, shape);
    sample_reference(points, centroids, first);

    stall_percent_query = query_stall;
    stall_percent_sample = sample_stall;
    release_delay = delay;
    picked.delete();
    broadcast_cycles.delete();
    group_start.delete();
    group_expected = 0;
    word_expected = 0;
    query_words = 0;
    hits_total = 0;

    @(negedge clk);
    job_points = 13'(points);
    job_centroids = 11'(centroids);
    job_first = 12'(first);
    job_radius_sq = 34'(radius);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  // Run one job and check everything seen
  task automatic run_job(input string name, input int points, input int centroids, input int first, input longint radius, input int shape, input int query_stall, input int sample_stall, input int delay);
    int words;
    int job_errors;
    int load_count;
    int sample_count;
    int query_count;
    int timeout;
    int group_period;

    job_errors = errors;
    words = (points + 15) / 16;
    start_job(name, points, centroids, first, radius, shape, query_stall, sample_stall, delay);

    load_count = 0;
    sample_count = 0;
    query_count = 0;
    fork
      load_cloud(points, shape != 3);
    join_none
    timeout = 0;
    while (job_phase != 2'd0 && timeout < 2000000) begin
      @(posedge clk);
      case (job_phase)
        2'd1: load_count++;
        2'd2: sample_count++;
        2'd3: query_count++;
        default: ;
      endcase
      timeout++;
    end
    wait fork;

    // Centroids in order, and the list holds them
    if (picked.size() != centroids) begin
      $display("ERROR %0d centroids picked, expected %0d", picked.size(), centroids);
      errors++;
    end
    for (int k = 0; k < picked.size() && k < centroids; k++) begin
      if (picked[k] != reference[k]) begin
        $display("ERROR centroid %0d is %0d, expected %0d", k, picked[k], reference[k]);
        errors++;
      end
    end
    for (int k = 0; k < centroids; k++) begin
      logic [63:0] list_word;
      list_word = u_control.u_list.u_macro.memory[k / 4];
      if (int'(list_word[16*(k%4) +: 16]) != reference[k]) begin
        $display("ERROR list entry %0d is %0d, expected %0d", k, list_word[16*(k%4) +: 16], reference[k]);
        errors++;
      end
    end

    // Every group swept once
    if (group_expected != centroids || query_words != centroids * words) begin
      $display("ERROR %0d groups and %0d words in query, expected %0d and %0d", group_expected, query_words, centroids, centroids * words);
      errors++;
    end

    // Loop timing without stall
    if (sample_stall == 0) begin
      for (int k = 1; k < broadcast_cycles.size(); k++) begin
        if (broadcast_cycles[k] - broadcast_cycles[k-1] != words + 12) begin
          $display("ERROR iteration %0d took %0d cycles, expected %0d", k, broadcast_cycles[k] - broadcast_cycles[k-1], words + 12);
          errors++;
        end
      end
      if (iteration_max != (centroids > 1 ? words + 12 : 0)) begin
        $display("ERROR ITERATION_MAX %0d, expected %0d", iteration_max, centroids > 1 ? words + 12 : 0);
        errors++;
      end
      if (sample_cycles != 3 + (centroids - 1) * (words + 12) || sample_count != int'(sample_cycles)) begin
        $display("ERROR SAMPLE_CYCLES %0d, seen %0d, expected %0d", sample_cycles, sample_count, 3 + (centroids - 1) * (words + 12));
        errors++;
      end
    end

    // Group sweep every W + 1 cycles while buffers are free and nothing stalls
    if (query_stall == 0 && delay < words) begin
      for (int k = 1; k < group_start.size(); k++) begin
        group_period = group_start[k] - group_start[k-1];
        if (group_period != words + 1) begin
          $display("ERROR group %0d started %0d cycles after the one before, expected %0d", k, group_period, words + 1);
          errors++;
        end
      end
    end

    // Phase counters
    if (int'(load_cycles) != load_count || int'(query_cycles) != query_count - 1) begin
      $display("ERROR LOAD_CYCLES %0d (seen %0d), QUERY_CYCLES %0d (seen %0d less the end cycle)", load_cycles, load_count, query_cycles, query_count);
      errors++;
    end
    if (shape != 3 && load_cycles != 32'((points + 1) / 2 + (points % 16 == 0 || points % 16 == 15 ? 2 : 3))) begin
      $display("ERROR LOAD_CYCLES %0d with a steady source", load_cycles);
      errors++;
    end
    if (timeout >= 2000000) begin
      $display("ERROR job did not end");
      errors++;
    end

    $display("core: job %s, load %0d, sampling %0d, query %0d cycles, iteration %0d, %0d hits", name, load_cycles, sample_cycles, query_cycles, iteration_max, hits_total);
    if (errors == job_errors) begin
      jobs_passed++;
    end
  endtask

  initial begin
    int reset_cycles [] = '{100, 600, 1200};

    core_reset = 1'b1;
    job_start = 1'b0;
    job_points = '0;
    job_centroids = '0;
    job_first = '0;
    job_radius_sq = '0;
    in_valid = 1'b0;
    in_data = '0;
    cycle = 0;
    stall_percent_query = 0;
    stall_percent_sample = 0;
    release_delay = 40;
    outstanding = 0;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    repeat (2) @(negedge clk);

    run_job("full cloud", 4096, 6, 1234, 64'd40000000, 0, 0, 0, 40);
    run_job("single point", 1, 1, 0, 64'd0, 0, 0, 0, 40);
    run_job("every point picked", 17, 17, 16, 64'd1000000000, 3, 0, 0, 10);
    run_job("ties", 150, 40, 7, 64'd20000, 1, 0, 0, 40);
    run_job("saturated", 64, 12, 63, 64'h3_ffff_ffff, 2, 0, 0, 40);
    run_job("query stalls", 100, 30, 99, 64'd300000, 3, 40, 0, 45);
    run_job("sampling stalls", 70, 9, 3, 64'd100000, 3, 30, 30, 80);
    run_job("last partial word", 4095, 4, 4094, 64'd10000000, 3, 10, 0, 300);
    run_job("one word", 16, 16, 5, 64'd500000, 3, 20, 0, 1);
    run_job("list word boundary", 33, 9, 32, 64'd2000000, 0, 0, 0, 5);
    run_job("largest job", 4096, 1024, 4095, 64'd30000000, 0, 5, 0, 60);

    // Core reset in load, sampling and query, then a job must run cleanly
    foreach (reset_cycles[k]) begin
      $display("core: reset %0d cycles into a job", reset_cycles[k]);
      start_job("interrupted", 300, 20, 0, 64'd100000, 3, 20, 0, 40);
      fork
        load_cloud(300, 1'b0);
      join_none
      repeat (reset_cycles[k]) @(negedge clk);
      $display("core: reset in phase %0d", job_phase);
      core_reset = 1'b1;
      repeat (4) @(negedge clk);
      core_reset = 1'b0;
      disable fork;
      in_valid = 1'b0;
      if (job_busy || in_ready || job_phase != 2'd0 || load_cycles != 0 || sample_cycles != 0 || query_cycles != 0 || iteration_max != 0) begin
        $display("ERROR core not idle after reset");
        errors++;
      end
      run_job("after reset", 200, 25, 150, 64'd300000, 3, 25, 0, 40);
    end

    $display("core: %0d jobs passed", jobs_passed);
    if (errors != 0) begin
      $display("FAIL core: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS core");
    $finish;
  end

endmodule
