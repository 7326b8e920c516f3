// Ring node and core link testbench

`timescale 1ns / 1ps

module fps_link_tb;

  localparam int LANES = 16;
  localparam int RING_HALF_PERIOD_PS = 5000;
  localparam int CORE_HALF_PERIOD_PS = 364;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_n;
  logic        rst_n;
  logic        ring_reset;
  logic        core_reset;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Crossing signals
  logic        command_request;
  logic        command_acknowledge;
  logic [12:0] config_points;
  logic [10:0] config_centroids;
  logic [11:0] config_first;
  logic [33:0] config_radius_sq;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [5:0]  snapshot_status;
  logic [31:0] snapshot_load_cycles;
  logic [31:0] snapshot_sample_cycles;
  logic [31:0] snapshot_query_cycles;
  logic [31:0] snapshot_iteration_max;

  // Job control
  logic        job_start;
  logic [12:0] job_points;
  logic [10:0] job_centroids;
  logic [11:0] job_first;
  logic [33:0] job_radius_sq;
  logic        job_busy;
  logic [1:0]  job_phase;
  logic        job_end;
  logic [31:0] load_cycles;
  logic [31:0] sample_cycles;
  logic [31:0] query_cycles;
  logic [31:0] iteration_max;

  always #(RING_HALF_PERIOD_PS * 1ps) ring_clk = !ring_clk;

  initial begin
    #(300ps);
    forever #(CORE_HALF_PERIOD_PS * 1ps) clk = !clk;
  end

  fps_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (1'b0),
    .reset      (ring_reset)
  );

  fps_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .reset      (core_reset)
  );

  fps_ring_node #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk               (ring_clk),
    .ring_reset             (ring_reset),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .command_request        (command_request),
    .command_acknowledge    (command_acknowledge),
    .config_points          (config_points),
    .config_centroids       (config_centroids),
    .config_first           (config_first),
    .config_radius_sq       (config_radius_sq),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_status        (snapshot_status),
    .snapshot_load_cycles   (snapshot_load_cycles),
    .snapshot_sample_cycles (snapshot_sample_cycles),
    .snapshot_query_cycles  (snapshot_query_cycles),
    .snapshot_iteration_max (snapshot_iteration_max)
  );

  fps_core_link u_link (
    .clk                    (clk),
    .core_reset             (core_reset),
    .command_request        (command_request),
    .command_acknowledge    (command_acknowledge),
    .config_points          (config_points),
    .config_centroids       (config_centroids),
    .config_first           (config_first),
    .config_radius_sq       (config_radius_sq),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_status        (snapshot_status),
    .snapshot_load_cycles   (snapshot_load_cycles),
    .snapshot_sample_cycles (snapshot_sample_cycles),
    .snapshot_query_cycles  (snapshot_query_cycles),
    .snapshot_iteration_max (snapshot_iteration_max),
    .job_start              (job_start),
    .job_points             (job_points),
    .job_centroids          (job_centroids),
    .job_first              (job_first),
    .job_radius_sq          (job_radius_sq),
    .job_busy               (job_busy),
    .job_phase              (job_phase),
    .job_end                (job_end),
    .load_cycles            (load_cycles),
    .sample_cycles          (sample_cycles),
    .query_cycles           (query_cycles),
    .iteration_max          (iteration_max)
  );

  int errors;
  int ring_cycle;
  int core_cycle;

  task automatic report(string message);
    $display("fps_link_tb: ERROR at ring cycle %0d: %s", ring_cycle, message);
    errors++;
  endtask

  always @(negedge clk) begin
    core_cycle++;
  end

  // Job model: busy from the cycle after job_start, related counters that move every cycle
  int          job_length;
  int          job_remaining;
  int          jobs_started;
  logic [31:0] tick;
  logic [12:0] started_points;
  logic [10:0] started_centroids;
  logic [11:0] started_first;
  logic [33:0] started_radius_sq;

  assign load_cycles = tick;
  assign sample_cycles = tick + 32'd1;
  assign query_cycles = tick + 32'd2;
  assign iteration_max = ~tick;

  // Judge the job model only once the first reset has reached the core
  bit reset_seen;

  always @(posedge clk) begin
    if (core_reset) begin
      reset_seen = 1'b1;
      job_busy <= 1'b0;
      job_phase <= 2'd0;
      job_end <= 1'b0;
      tick <= 32'd0;
    end else begin
      tick <= tick + 32'd1;
      job_end <= 1'b0;
      if (job_start) begin
        if (job_busy && reset_seen) begin
          report("job_start while busy");
        end
        jobs_started++;
        started_points = job_points;
        started_centroids = job_centroids;
        started_first = job_first;
        started_radius_sq = job_radius_sq;
        job_busy <= 1'b1;
        job_phase <= 2'd1;
        job_remaining = job_length;
      end else if (job_busy) begin
        job_remaining--;
        if (job_remaining == job_length * 2 / 3) begin
          job_phase <= 2'd2;
        end
        if (job_remaining == job_length / 3) begin
          job_phase <= 2'd3;
        end
        if (job_remaining <= 0) begin
          job_busy <= 1'b0;
          job_phase <= 2'd0;
          job_end <= 1'b1;
        end
      end
    end
  end

  // Ring driver and monitor
  logic [8:0]  stimulus [$];
  logic [7:0]  out_flits [$];
  logic [39:0] read_results [$];

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > 2000000) begin
      $fatal(1, "fps_link_tb: FAIL, no progress after %0d ring cycles", ring_cycle);
    end
    if (stimulus.size() != 0) begin
      {ring_in_valid, ring_in_data} <= stimulus.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  // Collect taken reads from the output stream
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_flits.push_back(ring_out_data);
    end else if (out_flits.size() != 0) begin
      if (out_flits.size() == 8 && out_flits[0] == 8'h80 && !out_flits[1][0]) begin
        read_results.push_back({out_flits[7], out_flits[6], out_flits[5], out_flits[4], out_flits[3]});
      end
      out_flits.delete();
    end
  end

  task automatic send_packet(bit write, logic [7:0] address, logic [39:0] data);
    stimulus.push_back({1'b1, 8'h00});
    stimulus.push_back({1'b1, 4'd8, 3'd0, write});
    stimulus.push_back({1'b1, address});
    for (int index = 0; index < 5; index++) begin
      stimulus.push_back({1'b1, data[8 * index +: 8]});
    end
    stimulus.push_back({1'b0, 8'h00});
  endtask

  task automatic wait_ring_idle();
    while (stimulus.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [39:0] data);
    send_packet(1'b1, address, data);
    wait_ring_idle();
  endtask

  task automatic read_register(logic [7:0] address, output logic [39:0] value);
    int timeout;
    read_results.delete();
    send_packet(1'b0, address, 40'd0);
    wait_ring_idle();
    timeout = 0;
    while (read_results.size() == 0 && timeout < 20) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (read_results.size() == 0) begin
      report($sformatf("no read data for address %h", address));
      value = '0;
    end else begin
      value = read_results.pop_front();
    end
  endtask

  // Poll STATUS until the command is no longer pending
  task automatic wait_not_pending(output logic [7:0] status);
    logic [39:0] value;
    int          polls;
    polls = 0;
    do begin
      read_register(8'h08, value);
      polls++;
    end while (value[6] && polls < 200);
    if (value[6]) begin
      report("command still pending after 200 polls");
    end
    status = value[7:0];
  endtask

  task automatic configure(int points, int centroids, int first, logic [33:0] radius_sq);
    write_register(8'h01, 40'(points));
    write_register(8'h02, 40'(centroids));
    write_register(8'h03, 40'(first));
    write_register(8'h04, 40'(radius_sq));
  endtask

  // Run one command and check its outcome as soon as pending clears
  task automatic run_command(string name, int points, int centroids, int first, bit expect_accept);
    logic [7:0] status;
    int         started_before;
    configure(points, centroids, first, 34'($urandom));
    started_before = jobs_started;
    write_register(8'h00, 40'd1);
    wait_not_pending(status);
    if (expect_accept) begin
      if (jobs_started != started_before + 1 || status[3] || !(status[0] || status[5])) begin
        report($sformatf("%s: accepted command gave %0d jobs, status %b", name, jobs_started - started_before, status));
      end
      if (started_points != 13'(points) || started_centroids != 11'(centroids) || started_first != 12'(first)) begin
        report($sformatf("%s: job started with the wrong configuration", name));
      end
    end else if (jobs_started != started_before || !status[3]) begin
      report($sformatf("%s: refused command gave %0d jobs, status %b", name, jobs_started - started_before, status));
    end
  endtask

  task automatic wait_job_done();
    int timeout;
    timeout = 0;
    while ((job_busy || job_start) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
  endtask

  // Check that every snapshot held by the ring is internally consistent
  bit          measure_age;
  int          worst_age_ring_cycles;
  int          snapshot_updates;

  always @(posedge ring_clk) begin
    if (snapshot_updates > 2) begin
      if (u_ring.held_sample_cycles != u_ring.held_load_cycles + 32'd1 || u_ring.held_query_cycles != u_ring.held_load_cycles + 32'd2 || u_ring.held_iteration_max != ~u_ring.held_load_cycles) begin
        report("held snapshot mixes two core snapshots");
      end
      if (measure_age) begin
        int age;
        age = int'((tick - u_ring.held_load_cycles) * 2 * CORE_HALF_PERIOD_PS / (2 * RING_HALF_PERIOD_PS));
        if (age > worst_age_ring_cycles) begin
          worst_age_ring_cycles = age;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.snapshot_capture) begin
      snapshot_updates++;
    end
  end

  // Snapshot data must be settled for a ring cycle when the ring side takes it
  realtime snapshot_change_time;

  logic [37:0] snapshot_previous;

  always @(negedge clk) begin
    if ({snapshot_status, snapshot_load_cycles} !== snapshot_previous) begin
      snapshot_change_time = $realtime - CORE_HALF_PERIOD_PS * 1ps;
    end
    snapshot_previous = {snapshot_status, snapshot_load_cycles};
  end

  always @(posedge ring_clk) begin
    if (reset_seen && u_ring.snapshot_capture && $realtime - snapshot_change_time < 2 * RING_HALF_PERIOD_PS * 1ps) begin
      report($sformatf("snapshot taken %0.3f ns after its data changed", ($realtime - snapshot_change_time) / 1ns));
    end
  end

  // Measure the snapshot round trip, request rise to request rise
  realtime snapshot_rise_time;
  real     snapshot_period_ring_cycles;
  real     snapshot_period_worst;

  always @(posedge snapshot_request) begin
    if (measure_age && snapshot_rise_time > 0) begin
      snapshot_period_ring_cycles = ($realtime - snapshot_rise_time) / (2 * RING_HALF_PERIOD_PS * 1ps);
      if (snapshot_period_ring_cycles > snapshot_period_worst) begin
        snapshot_period_worst = snapshot_period_ring_cycles;
      end
    end
    snapshot_rise_time = $realtime;
  end

  // Measure the command handshake from the rise of the request
  realtime request_rise_time;
  realtime acknowledge_rise_time;
  real     start_latency_core_cycles;
  real     acknowledge_latency_core_cycles;
  real     pending_ring_cycles;
  bit      measuring;

  always @(posedge command_request) begin
    request_rise_time = $realtime;
    measuring = 1'b1;
  end

  always @(posedge command_acknowledge) begin
    if (measuring) begin
      acknowledge_latency_core_cycles = ($realtime - request_rise_time) / (2 * CORE_HALF_PERIOD_PS * 1ps);
    end
  end

  always @(posedge clk) begin
    if (job_start && measuring) begin
      start_latency_core_cycles = ($realtime - request_rise_time) / (2 * CORE_HALF_PERIOD_PS * 1ps);
    end
  end

  always @(posedge ring_clk) begin
    if (measuring && !command_request && !u_ring.command_pending) begin
      pending_ring_cycles = ($realtime - request_rise_time) / (2 * RING_HALF_PERIOD_PS * 1ps);
      measuring = 1'b0;
    snapshot_rise_time = 0;
    snapshot_period_worst = 0;
    end
  end

  // Note every acknowledge the core gives
  bit acknowledge_rose;

  always @(posedge command_acknowledge) begin
    acknowledge_rose = 1'b1;
  end

  // Pull a reset pin low for a number of its clock's edges, starting off the edge
  task automatic pulse_ring_reset(int edges);
    #(1ns + ($urandom % 3000) * 1ps);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int edges);
    #(($urandom % 600) * 1ps + 50ps);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(100ps);
    rst_n = 1'b1;
  endtask

  // Wait for a quiet channel, then check that a new command runs
  task automatic check_recovery(string name);
    int settle;
    settle = 0;
    while ((command_request || command_acknowledge || job_busy) && settle < 20000) begin
      @(posedge clk);
      settle++;
    end
    if (command_request || command_acknowledge) begin
      report($sformatf("%s: command channel hung", name));
    end
    wait_job_done();
    repeat (40) @(posedge ring_clk);
    run_command($sformatf("%s, recovery", name), 100, 10, 3, 1'b1);
    wait_job_done();
  endtask

  initial begin
    logic [39:0] value;
    logic [7:0]  status;
    int          started_before;
    int          drops_seen;
    int          runs_seen;
    int          discards_seen;
    int          withdrawn_seen;
    int          core_saw_seen;
    int          jobs_after_reset;
    errors = 0;
    ring_cycle = 0;
    core_cycle = 0;
    jobs_started = 0;
    job_length = 50;
    worst_age_ring_cycles = 0;
    measure_age = 1'b0;
    snapshot_updates = 0;
    measuring = 1'b0;
    drops_seen = 0;
    runs_seen = 0;
    discards_seen = 0;
    withdrawn_seen = 0;
    core_saw_seen = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    // Hold both resets for the minimum length from a random start
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        #(1ns);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
      end
      begin
        repeat (4) @(posedge clk);
        #(100ps);
        rst_n = 1'b1;
      end
    join

    // Read INFO in a packet that starts in the first cycle in which the ring port can take part
    @(posedge ring_clk);
    @(posedge ring_clk);
    read_register(8'h0D, value);
    if (value != 40'h0110) begin
      report($sformatf("INFO %h", value));
    end

    // Accepted commands, then the latencies of one
    run_command("first", 1000, 100, 7, 1'b1);
    $display("fps_link_tb: from the request rising: acknowledge %0.1f and job_start %0.1f core cycles, pending low after %0.1f ring cycles", acknowledge_latency_core_cycles, start_latency_core_cycles, pending_ring_cycles);
    wait_job_done();
    read_register(8'h08, value);
    if (!value[5] || value[0]) begin
      report($sformatf("done bit not set after the job, status %b", value[7:0]));
    end

    // Limits: every refused value and the edges that pass
    run_command("N = 0", 0, 1, 0, 1'b0);
    run_command("N = 4097", 4097, 1, 0, 1'b0);
    run_command("M = 0", 100, 0, 0, 1'b0);
    run_command("M > N", 100, 101, 0, 1'b0);
    run_command("M = 1025", 4096, 1025, 0, 1'b0);
    run_command("first = N", 100, 10, 100, 1'b0);
    run_command("N = 1", 1, 1, 0, 1'b1);
    wait_job_done();
    run_command("N = 4096, M = 1024", 4096, 1024, 4095, 1'b1);
    wait_job_done();
    run_command("M = N", 17, 17, 16, 1'b1);
    wait_job_done();

    // Refused while busy, and the job continues
    job_length = 5000;
    run_command("busy first", 200, 20, 0, 1'b1);
    run_command("while busy", 200, 20, 0, 1'b0);
    if (!job_busy) begin
      report("job stopped by a refused command");
    end
    wait_job_done();
    job_length = 50;

    // Snapshots keep flowing while idle
    repeat (20) @(posedge ring_clk);
    measure_age = 1'b1;
    repeat (2000) @(posedge ring_clk);
    measure_age = 1'b0;
    $display("fps_link_tb: while idle, snapshot round trip at most %0.1f ring cycles, held snapshot at most %0d ring cycles old", snapshot_period_worst, worst_age_ring_cycles);
    if (worst_age_ring_cycles > 16) begin
      report("snapshot older than 16 ring cycles");
    end

    // Core reset at each core cycle of the command handshake
    for (int offset = 0; offset < 400; offset += 1) begin
      configure(100, 10, 3, 34'd5);
      started_before = jobs_started;
      send_packet(1'b1, 8'h00, 40'd1);
      @(posedge command_request);
      repeat (offset) @(posedge clk);
      pulse_core_reset(4 + $urandom % 3);
      jobs_after_reset = jobs_started;
      wait_ring_idle();
      repeat (5) @(posedge clk);
      wait_not_pending(status);
      if (jobs_started != jobs_after_reset) begin
        report($sformatf("core reset at %0d: a job started after the reset", offset));
      end
      if (jobs_started > started_before + 1) begin
        report($sformatf("core reset at %0d: %0d jobs", offset, jobs_started - started_before));
      end
      if (status[4]) begin
        drops_seen++;
      end
      if (jobs_started == started_before + 1) begin
        runs_seen++;
      end
      check_recovery($sformatf("core reset at %0d", offset));
    end
    $display("fps_link_tb: core resets in the command handshake: %0d dropped, %0d ran before the reset", drops_seen, runs_seen);
    if (drops_seen == 0 || runs_seen == 0) begin
      report("core reset sweep did not cover both outcomes");
    end

    // Ring reset at each ring cycle of the command handshake
    for (int offset = 0; offset < 40; offset++) begin
      bit core_saw;
      configure(100, 10, 3, 34'd5);
      started_before = jobs_started;
      send_packet(1'b1, 8'h00, 40'd1);
      @(posedge command_request);
      acknowledge_rose = 1'b0;
      repeat (offset) @(posedge ring_clk);
      pulse_ring_reset(4 + $urandom % 3);
      repeat (200) @(posedge clk);
      core_saw = acknowledge_rose;
      wait_job_done();
      repeat (20) @(posedge ring_clk);
      if (core_saw) begin
        core_saw_seen++;
      end else begin
        withdrawn_seen++;
      end
      if (jobs_started != started_before + int'(core_saw)) begin
        report($sformatf("ring reset at %0d: %0d jobs, core saw the request %0b", offset, jobs_started - started_before, core_saw));
      end
      check_recovery($sformatf("ring reset at %0d", offset));
    end
    $display("fps_link_tb: ring resets in the command handshake: %0d seen by the core first, %0d withdrawn", core_saw_seen, withdrawn_seen);

    // Ring reset at each ring cycle of a snapshot handshake
    for (int offset = 0; offset < 12; offset++) begin
      for (int phase = 0; phase < 8; phase++) begin
        @(posedge snapshot_request);
        repeat (offset) @(posedge ring_clk);
        #(phase * 1250ps);
        pulse_ring_reset(4);
        repeat (3) @(posedge ring_clk);
        read_register(8'h08, value);
        if (value[7]) begin
          discards_seen++;
        end
        begin
          int updates_before;
          updates_before = snapshot_updates;
          repeat (20) @(posedge ring_clk);
          if (snapshot_updates == updates_before) begin
            report($sformatf("no snapshot after a ring reset at %0d", offset));
          end
        end
        check_recovery($sformatf("ring reset in a snapshot at %0d", offset));
        read_register(8'h08, value);
        if (value[7]) begin
          report("snapshot_dropped not cleared by a start command");
        end
      end
    end
    $display("fps_link_tb: ring resets in a snapshot handshake: %0d discarded a snapshot", discards_seen);
    if (discards_seen == 0) begin
      report("no snapshot was discarded");
    end

    // Core reset at each core cycle of a snapshot handshake
    for (int offset = 0; offset < 120; offset++) begin
      @(posedge snapshot_request);
      repeat (offset) @(posedge clk);
      pulse_core_reset(4);
      check_recovery($sformatf("core reset in a snapshot at %0d", offset));
    end

    // Core reset while the ring side holds off a seen snapshot request behind a long run
    for (int offset = 0; offset < 520; offset += 2) begin
      for (int flit = 0; flit < 40; flit++) begin
        stimulus.push_back({1'b1, 8'h85});
      end
      stimulus.push_back({1'b0, 8'h00});
      @(posedge ring_in_valid);
      repeat (3) @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      pulse_core_reset(4);
      wait_ring_idle();
      repeat (30) @(posedge ring_clk);
    end
    check_recovery("core resets behind a long run");

    // Both resets together at random points
    for (int trial = 0; trial < 200; trial++) begin
      configure(100, 10, 3, 34'd5);
      send_packet(1'b1, 8'h00, 40'd1);
      repeat ($urandom % 30) @(posedge ring_clk);
      fork
        pulse_ring_reset(4 + $urandom % 3);
        begin
          repeat ($urandom % 100) @(posedge clk);
          pulse_core_reset(4 + $urandom % 20);
        end
      join
      stimulus.delete();
      check_recovery($sformatf("both resets, trial %0d", trial));
    end

    repeat (500) @(posedge ring_clk);
    $display("fps_link_tb: worst age of the held snapshot %0d ring cycles over the whole run", worst_age_ring_cycles);
    if (errors == 0) begin
      $display("fps_link_tb: PASS, %0d jobs", jobs_started);
    end else begin
      $fatal(1, "fps_link_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
