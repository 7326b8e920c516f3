// fps_engine testbench
`timescale 1ns / 1ps

module fps_engine_tb;
  import fps_tb_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.141;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_RECORDS = 32768;
  localparam int RING_CASE_WORDS = 1024;
  localparam int RING_CASE_LEAD = 20;
  localparam int PHASE_CASE_WORDS = 2048;
  localparam int PHASE_LINE_WORDS = 6;
  localparam int PHASE_CASE_HEADER = 'h100;
  localparam int PHASE_AFTER_END = 'h200;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_SAMPLING = 2;
  localparam int PHASE_QUERY = 3;
  localparam int PHASE_STALL = 4;

  typedef class bench;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.727;
  real watchdog_ns = 1.0e6;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  // Reset and mode values that the test sequence asks for
  logic rst_n_request = 1'b0;
  logic ring_rst_n_request = 1'b0;
  logic scan_mode_request = 1'b0;
  event pins_requested;

  // Ports
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_ready;
  logic [31:0] scan_out;

  // Core reset edges
  logic core_quiet;
  logic core_cleared;
  logic core_checking;
  longint core_cycle;

  // Case data
  logic [63:0] case_config [4];
  logic [127:0] case_beats [MAX_BEATS];
  logic [127:0] case_records [MAX_RECORDS];

  // Current job
  string job_name = "";
  int job_points = 0;
  int job_centroids = 0;
  int job_first = 0;
  longint job_radius = 0;
  int job_patience = 4;

  // Configuration registers as last written
  longint shadow_points = 0;
  longint shadow_centroids = 0;
  longint shadow_first = 0;
  longint shadow_radius = 0;

  // Packets sent back to back, and whether the shadows hold the registers
  packet_t burst [$];
  bit shadows_known = 1'b0;

  // Outcomes of the handshake sweeps
  int sweep_dropped = 0;
  int sweep_ran = 0;
  int sweep_killed = 0;
  string sweep_outcomes = "";
  job_result_t sweep_reference;

  // Pattern process control
  bit disable_patterns = 1'b0;
  bit patterns_running = 1'b0;

  // Edges of the last resets
  realtime core_reset_a_time = 0;
  realtime core_reset_b_time = 0;
  realtime ring_reset_a_time = 0;
  realtime ring_reset_b_time = 0;

  fps_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  fps_reset_watch core_watch (
    .clock(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .quiet(core_quiet),
    .cleared(core_cleared),
    .checking(core_checking),
    .cycle(core_cycle)
  );

  fps_ring_agent ring (
    .clk(clk),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  fps_load_source source (
    .clk(clk),
    .quiet(core_quiet),
    .checking(core_checking),
    .cycle(core_cycle),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready)
  );

  fps_output_sink sink (
    .clk(clk),
    .quiet(core_quiet),
    .checking(core_checking),
    .cycle(core_cycle),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // Apply the requested reset and mode values. Class methods write only the
  // requests, because the simulator does not wake logic on a class method's
  // write to a module variable, and the engine would then sample a stale input.
  always @(pins_requested) begin
    rst_n = rst_n_request;
    ring_rst_n = ring_rst_n_request;
    scan_mode = scan_mode_request;
  end

  // Count every flit on ring_out
  longint ring_out_flits = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_out_flits <= ring_out_flits + 1;
    end
  end

  // Core clock, from the period that the run gives
  initial begin
    real low_time;
    real high_time;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      say($sformatf("core clock period %0.3f ns", period_ns));
    end
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Ring clock, 100 MHz with an offset, so the two clocks drift
  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // End a run that hangs or has failed too often
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        bench::finish_run();
      end
      if (error_count >= 20) begin
        say("stopping after 20 errors");
        bench::finish_run();
      end
    end
  end

  // Test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(longint'(seed));
    say($sformatf("run %s, seed %0d", test_name, seed));
    if (test_name == "both_resets") begin
      rst_n_request = 1'b1;
      ring_rst_n_request = 1'b1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      bench::power_on_reset();
    end
    case (test_name)
      "workload": bench::test_workload();
      "stalls": bench::test_stalls();
      "stalls_workload": bench::test_stalls_workload();
      "small64": bench::test_small64();
      "limits": bench::test_limits();
      "core_reset": bench::test_core_reset();
      "ring_reset": bench::test_ring_reset();
      "both_resets": bench::test_both_resets();
      "extremes": bench::test_extremes();
      "ties": bench::test_ties();
      "short_load": bench::test_short_load();
      "back_to_back": bench::test_back_to_back();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    bench::finish_run();
  end

  // Test sequences, compiled as methods rather than inlined at every call
  class bench;

    // Allow a run this long at the default clock period
    static function automatic void set_watchdog(input real limit_ns);
      watchdog_ns = limit_ns * (period_ns > 0.727 ? period_ns / 0.727 : 1.0);
    endfunction

    static task automatic finish_run();
      if (error_count == 0) begin
        say($sformatf("run %s: %0d records and %0d beats checked, %0d flits forwarded",
                      test_name, sink.total_received, source.total_taken, ring.forwarded_flits));
        say($sformatf("run %s: %s", test_name, ring.judged_text()));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", error_count);
      end
      $fflush();
      $finish;
    endtask

    // Resets

    static function automatic void set_core_reset(input bit value);
      rst_n_request = value;
      -> pins_requested;
    endfunction

    static function automatic void set_ring_reset(input bit value);
      ring_rst_n_request = value;
      -> pins_requested;
    endfunction

    static task automatic power_on_reset();
      set_core_reset(1'b0);
      set_ring_reset(1'b0);
      repeat (6) @(posedge ring_clk);
      @(negedge ring_clk);
      set_ring_reset(1'b1);
      @(negedge clk);
      set_core_reset(1'b1);
      ring.idle(4);
      repeat (4) @(posedge clk);
    endtask

    // Hold rst_n low for exactly edges rising edges of clk
    static task automatic core_reset_pulse(input int edges);
      @(negedge clk);
      set_core_reset(1'b0);
      @(posedge clk);
      core_reset_a_time = $realtime;
      repeat (edges - 1) @(posedge clk);
      @(negedge clk);
      set_core_reset(1'b1);
      @(posedge clk);
      core_reset_b_time = $realtime;
    endtask

    // Hold ring_rst_n low for exactly edges rising edges of ring_clk
    static task automatic ring_reset_pulse(input int edges);
      @(negedge ring_clk);
      ring_reset_now(edges);
    endtask

    // Same, from a negative edge of ring_clk already reached
    static task automatic ring_reset_now(input int edges);
      set_ring_reset(1'b0);
      @(posedge ring_clk);
      ring_reset_a_time = $realtime;
      repeat (edges - 1) @(posedge ring_clk);
      @(negedge ring_clk);
      set_ring_reset(1'b1);
      @(posedge ring_clk);
      ring_reset_b_time = $realtime;

      // Return at edge B + 2, so a run sent now starts at edge B + 3
      repeat (2) @(posedge ring_clk);
    endtask

    // Both resets from one instant, each released after its own count of edges
    static task automatic both_resets_pulse(input int core_edges, input int ring_edges);
      @(negedge clk);
      set_core_reset(1'b0);
      set_ring_reset(1'b0);
      fork
        begin
          @(posedge clk);
          core_reset_a_time = $realtime;
          repeat (core_edges - 1) @(posedge clk);
          @(negedge clk);
          set_core_reset(1'b1);
          @(posedge clk);
          core_reset_b_time = $realtime;
        end
        begin
          @(posedge ring_clk);
          ring_reset_a_time = $realtime;
          repeat (ring_edges - 1) @(posedge ring_clk);
          @(negedge ring_clk);
          set_ring_reset(1'b1);
          @(posedge ring_clk);
          ring_reset_b_time = $realtime;
          repeat (2) @(posedge ring_clk);
        end
      join
    endtask

    // Case files

    static function automatic bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        return 1'b0;
      end
      $fclose(handle);
      return 1'b1;
    endfunction

    static function automatic string case_path(string name, string kind);
      return {"tests/cases/", name, ".", kind, ".hex"};
    endfunction

    // Read a case's configuration into the job variables
    static task automatic read_case(input string name);
      for (int index = 0; index < 4; index++) begin
        case_config[index] = '1;
      end
      if (!file_exists(case_path(name, "cfg"))) begin
        fail($sformatf("case file %s is missing", case_path(name, "cfg")));
        finish_run();
      end
      $readmemh(case_path(name, "cfg"), case_config);
      if (case_config[3] == '1) begin
        fail($sformatf("case file %s has fewer than four lines", case_path(name, "cfg")));
        finish_run();
      end
      job_name = name;
      job_points = int'(case_config[0]);
      job_centroids = int'(case_config[1]);
      job_first = int'(case_config[2]);
      job_radius = longint'(case_config[3]);
    endtask

    static function automatic int beat_count(int points);
      return (points + 1) / 2;
    endfunction

    static function automatic int word_count(int points);
      return (points + LANES - 1) / LANES;
    endfunction

    // Queue a case's load beats at the source
    static task automatic push_case_beats(input string name);
      int count;
      read_case(name);
      count = beat_count(job_points);
      case_beats[count - 1] = '1;
      if (!file_exists(case_path(name, "beats"))) begin
        fail($sformatf("case file %s is missing", case_path(name, "beats")));
        finish_run();
      end
      $readmemh(case_path(name, "beats"), case_beats);
      if (case_beats[count - 1] == '1) begin
        fail($sformatf("case file %s is short", case_path(name, "beats")));
      end
      for (int index = 0; index < count; index++) begin
        source.push(case_beats[index]);
      end
    endtask

    // Queue a case's records at the sink
    static task automatic push_case_records(input string name);
      int count;
      read_case(name);
      count = job_centroids * GROUP_SIZE;
      case_records[count - 1] = '1;
      if (!file_exists(case_path(name, "records"))) begin
        fail($sformatf("case file %s is missing", case_path(name, "records")));
        finish_run();
      end
      $readmemh(case_path(name, "records"), case_records);
      if (case_records[count - 1] == '1) begin
        fail($sformatf("case file %s is short", case_path(name, "records")));
      end
      for (int index = 0; index < count; index++) begin
        sink.push(case_records[index]);
      end
    endtask

    // Registers

    static task automatic configure(input longint points, input longint centroids, input longint first,
                                    input longint radius);
      ring.write_checked(ADDRESS_POINT_COUNT, points);
      ring.write_checked(ADDRESS_CENTROID_COUNT, centroids);
      ring.write_checked(ADDRESS_FIRST_INDEX, first);
      ring.write_checked(ADDRESS_RADIUS_SQ, radius);
      shadow_points = points & width_mask(13);
      shadow_centroids = centroids & width_mask(11);
      shadow_first = first & width_mask(12);
      shadow_radius = radius & width_mask(34);
    endtask

    static task automatic expect_configuration(input string context_text);
      ring.expect_register(ADDRESS_POINT_COUNT, shadow_points, context_text);
      ring.expect_register(ADDRESS_CENTROID_COUNT, shadow_centroids, context_text);
      ring.expect_register(ADDRESS_FIRST_INDEX, shadow_first, context_text);
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, context_text);
    endtask

    static task automatic start_command(output int run);
      ring.write_register(ADDRESS_CONTROL, 40'd1, 8'h00, run);
      ring.wait_run(run);
      if (!ring.run_write_acted[run]) begin
        fail("start command did not reach the node whole");
      end
    endtask

    static task automatic read_status(output logic [7:0] status);
      longint value;
      ring.read_value(ADDRESS_STATUS, value);
      status = value[7:0];
    endtask

    // Read STATUS and compare the bits of mask
    static task automatic expect_status(input logic [7:0] mask, input logic [7:0] value, input string context_text,
                                 output logic [7:0] status);
      read_status(status);
      if ((status & mask) != (value & mask)) begin
        fail($sformatf("%s: STATUS is %s, expected %s in bits 0x%02h", context_text, status_text(status),
                       status_text(value), mask));
      end
    endtask

    static task automatic read_counters(output job_result_t result);
      ring.read_value(ADDRESS_LOAD_CYCLES, result.load_cycles);
      ring.read_value(ADDRESS_SAMPLE_CYCLES, result.sample_cycles);
      ring.read_value(ADDRESS_QUERY_CYCLES, result.query_cycles);
      ring.read_value(ADDRESS_ITERATION_MAX, result.iteration_max);
    endtask

    static task automatic expect_counters_zero(input string context_text);
      job_result_t result;
      read_counters(result);
      if (result.load_cycles != 0 || result.sample_cycles != 0 || result.query_cycles != 0
          || result.iteration_max != 0) begin
        fail($sformatf("%s: counters %0d %0d %0d %0d, expected all 0", context_text, result.load_cycles,
                       result.sample_cycles, result.query_cycles, result.iteration_max));
      end
    endtask

    // Jobs

    // Configure, queue the data and send the start command
    static task automatic job_begin(input string name, input bit write_configuration = 1'b1,
                                    input bit queue_beats = 1'b1);
      int run;
      read_case(name);
      if (write_configuration) begin
        configure(job_points, job_centroids, job_first, job_radius);
      end
      if (queue_beats) begin
        push_case_beats(name);
      end
      push_case_records(name);
      source.arm(beat_count(job_points));
      sink.arm();
      say($sformatf("job %s: N %0d, M %0d, first %0d, radius 0x%0h", name, job_points, job_centroids, job_first,
                    job_radius));
      start_command(run);
    endtask

    // Wait for every record of the job
    static task automatic job_wait_records();
      longint limit;
      longint waited;
      int records;
      records = job_centroids * GROUP_SIZE;
      limit = 4 * longint'(beat_count(job_points)) + 2 * longint'(job_centroids) * (word_count(job_points) + 12)
            + longint'(job_centroids) * (word_count(job_points) + 1 + 32) * job_patience + 4000;
      waited = 0;
      while (sink.received < records) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > limit) begin
          fail($sformatf("job %s: %0d of %0d records after %0d cycles, %0d of %0d beats taken", job_name, sink.received,
                         records, waited, source.taken, beat_count(job_points)));
          return;
        end
      end
    endtask

    // Check the three phase counters and the iteration figure
    static function automatic void check_counters(input job_result_t result);
      longint words;
      longint iteration;
      longint sample_low;
      longint span;
      longint total;
      words = word_count(job_points);
      iteration = words + ITERATION_OVERHEAD;
      sample_low = longint'(job_centroids - 1) * iteration;
      span = result.last_record_cycle - result.first_ready_cycle + 1;
      total = result.load_cycles + result.sample_cycles + result.query_cycles;
      if (result.iteration_max != (job_centroids > 1 ? iteration : 0)) begin
        fail($sformatf("job %s: ITERATION_MAX %0d, expected %0d", job_name, result.iteration_max,
                       job_centroids > 1 ? iteration : 0));
      end
      if (result.sample_cycles < sample_low || result.sample_cycles > sample_low + SAMPLE_SLACK) begin
        fail($sformatf("job %s: SAMPLE_CYCLES %0d outside %0d to %0d", job_name, result.sample_cycles, sample_low,
                       sample_low + SAMPLE_SLACK));
      end
      if (total < span - PHASE_SUM_SLACK || total > span + PHASE_SUM_SLACK) begin
        fail($sformatf("job %s: phase counters add up to %0d (%0d + %0d + %0d), the ports saw %0d cycles", job_name,
                       total, result.load_cycles, result.sample_cycles, result.query_cycles, span));
      end
      if (result.load_cycles < result.last_beat_cycle - result.first_ready_cycle) begin
        fail($sformatf("job %s: LOAD_CYCLES %0d is shorter than the %0d cycles of beats", job_name, result.load_cycles,
                       result.last_beat_cycle - result.first_ready_cycle + 1));
      end
      if (result.sample_cycles > result.first_record_cycle - result.last_beat_cycle) begin
        fail($sformatf("job %s: SAMPLE_CYCLES %0d is longer than the %0d cycles from the last beat to the first record",
                       job_name, result.sample_cycles, result.first_record_cycle - result.last_beat_cycle));
      end
      if (result.query_cycles < result.last_record_cycle - result.first_record_cycle) begin
        fail($sformatf("job %s: QUERY_CYCLES %0d is shorter than the %0d cycles of records", job_name,
                       result.query_cycles, result.last_record_cycle - result.first_record_cycle + 1));
      end
      say({$sformatf("job %s: load %0d, sample %0d, query %0d, iteration %0d cycles; ", job_name, result.load_cycles,
                     result.sample_cycles, result.query_cycles, result.iteration_max),
           $sformatf("ports saw %0d cycles, %0d of them with a record held", span, sink.stall_cycles)});
    endfunction

    // Wait for the job's end and check status, counters and streams
    static task automatic job_end(output job_result_t result, input bit expect_refused = 1'b0,
                           input bit allow_snapshot_dropped = 1'b0);
      logic [7:0] status;
      logic [7:0] mask;
      job_result_t counters;
      job_wait_records();
      if (source.taken != beat_count(job_points)) begin
        fail($sformatf("job %s: %0d beats taken, expected %0d", job_name, source.taken, beat_count(job_points)));
      end
      if (sink.expected.size() != 0) begin
        fail($sformatf("job %s: %0d records missing", job_name, sink.expected.size()));
      end
      result.first_ready_cycle = source.first_ready_cycle;
      result.last_beat_cycle = source.last_beat_cycle;
      result.first_record_cycle = sink.first_record_cycle;
      result.last_record_cycle = sink.last_record_cycle;

      // Let the status reach the ring registers
      ring.idle(SNAPSHOT_LATENCY);
      mask = allow_snapshot_dropped ? 8'h7F : 8'hFF;
      expect_status(mask, {1'b0, 1'b0, 1'b1, 1'b0, expect_refused, 2'd0, 1'b0}, {"end of job ", job_name}, status);
      result.status = status;
      check_group_spacing();
      read_counters(counters);
      result.load_cycles = counters.load_cycles;
      result.sample_cycles = counters.sample_cycles;
      result.query_cycles = counters.query_cycles;
      result.iteration_max = counters.iteration_max;
      check_counters(result);
    endtask

    static task automatic run_job(input string name, output job_result_t result);
      job_begin(name);
      job_end(result);
    endtask

    // Read STATUS and the counters while the job runs
    static task automatic watch_phases();
      logic [7:0] status;
      longint value;
      longint previous;
      longint load_seen;
      longint reads;

      // Load phase
      while (source.first_ready_cycle < 0) begin
        @(posedge clk);
      end
      ring.idle(SNAPSHOT_LATENCY);
      read_status(status);
      if (source.allowed > 0) begin
        if (status[2:0] != 3'b011 || status[STATUS_DONE] || status[STATUS_PENDING]) begin
          fail($sformatf("job %s: STATUS in load is %s", job_name, status_text(status)));
        end
      end

      // Sampling phase, with a counter that changes under the reads
      while (source.allowed > 0) begin
        @(posedge clk);
      end
      ring.idle(SNAPSHOT_LATENCY + 4);
      read_status(status);
      if (sink.first_record_cycle < 0 && status[2:0] != 3'b101) begin
        fail($sformatf("job %s: STATUS in sampling is %s", job_name, status_text(status)));
      end
      ring.read_value(ADDRESS_LOAD_CYCLES, load_seen);
      previous = 0;
      reads = 0;
      while (sink.first_record_cycle < 0 && reads < 400) begin
        ring.read_value(ADDRESS_SAMPLE_CYCLES, value);
        if (value < previous) begin
          fail($sformatf("job %s: SAMPLE_CYCLES read %0d after %0d", job_name, value, previous));
        end
        if (value > core_cycle - source.last_beat_cycle) begin
          fail($sformatf("job %s: SAMPLE_CYCLES read %0d, only %0d cycles after the last beat", job_name, value,
                         core_cycle - source.last_beat_cycle));
        end
        previous = value;
        reads = reads + 1;
      end
      say($sformatf("job %s: %0d reads of SAMPLE_CYCLES in sampling, last %0d", job_name, reads, previous));

      // Query phase
      while (sink.first_record_cycle < 0) begin
        @(posedge clk);
      end
      ring.idle(SNAPSHOT_LATENCY);
      read_status(status);
      if (sink.received < job_centroids * GROUP_SIZE && status[2:0] != 3'b111) begin
        fail($sformatf("job %s: STATUS in query is %s", job_name, status_text(status)));
      end
      ring.read_value(ADDRESS_LOAD_CYCLES, value);
      if (value != load_seen) begin
        fail($sformatf("job %s: LOAD_CYCLES changed from %0d to %0d after the load", job_name, load_seen, value));
      end
      previous = 0;
      for (int index = 0; index < 8; index++) begin
        ring.read_value(ADDRESS_QUERY_CYCLES, value);
        if (value < previous) begin
          fail($sformatf("job %s: QUERY_CYCLES read %0d after %0d", job_name, value, previous));
        end
        previous = value;
      end
    endtask

    // With out_ready high from the first record, groups follow each other
    // at the sweep time or at the output time, whichever is longer
    static function automatic void check_group_spacing();
      longint spacing;
      longint expected;
      if (!sink.ready_always || sink.group_start_cycles.size() < 2) begin
        return;
      end
      expected = word_count(job_points) + 1;
      if (expected < GROUP_SIZE) begin
        expected = GROUP_SIZE;
      end
      for (int group = 1; group < sink.group_start_cycles.size(); group++) begin
        spacing = sink.group_start_cycles[group] - sink.group_start_cycles[group - 1];
        if (spacing != expected) begin
          fail($sformatf("job %s: group %0d started %0d cycles after group %0d with out_ready high, expected %0d",
                         job_name, group, spacing, group - 1, expected));
          return;
        end
      end
      say($sformatf("job %s: %0d groups %0d cycles apart", job_name, sink.group_start_cycles.size(), expected));
    endfunction

    // Runs

    static task automatic test_workload();
      job_result_t result;
      longint info;
      set_watchdog(60000.0);
      ring.read_value(ADDRESS_INFO, info);
      if (info != INFO_VALUE) begin
        fail($sformatf("INFO reads 0x%0h, expected 0x%0h", info, INFO_VALUE));
      end
      sink.set_mode(SINK_RANDOM, 94);
      job_begin("workload");
      watch_phases();
      job_end(result);
      $display("FIGURE iteration_cycles %0d", result.iteration_max);
      $display("FIGURE lanes %0d", info & 31);
    endtask

    static task automatic test_small64();
      job_result_t first;
      job_result_t second;
      set_watchdog(30000.0);
      sink.set_mode(SINK_ALWAYS);
      run_job("small64", first);

      // Run it again, with gaps in the load stream
      source.gap_percent = 30;
      run_job("small64", second);
      if (second.sample_cycles != first.sample_cycles) begin
        fail($sformatf("small64: SAMPLE_CYCLES %0d, then %0d", first.sample_cycles, second.sample_cycles));
      end
    endtask

    // Stall a cycle count after a record of every group, a different record each group
    static task automatic schedule_boundary_stalls(input int first_length, input int second_length, input int step);
      for (int group = 0; group < job_centroids; group++) begin
        int slot;
        slot = (group * step) % GROUP_SIZE;
        sink.stall_after[group * GROUP_SIZE + slot + 1] = group < job_centroids / 2 ? first_length : second_length;
      end
    endtask

    static task automatic test_stalls();
      job_result_t reference;
      job_result_t result;
      set_watchdog(200000.0);

      // Reference with out_ready high
      sink.set_mode(SINK_ALWAYS);
      run_job("small64", reference);

      // A sink that raises ready only after valid, so ready is low through load and sampling
      sink.set_mode(SINK_AFTER_VALID);
      sink.after_valid_delay = 0;
      job_patience = 8;
      run_job("small64", result);
      compare_sampling(reference, result, "ready after valid");

      sink.after_valid_delay = 2;
      run_job("small64", result);
      compare_sampling(reference, result, "ready two cycles after valid");

      // Ready low until the first record, then random
      sink.low_until_valid = 1'b1;
      sink.set_mode(SINK_RANDOM, 50);
      run_job("small64", result);
      compare_sampling(reference, result, "ready low until valid, then random");
      sink.low_until_valid = 1'b0;

      // Stalls at every record position of a group, short and long
      sink.set_mode(SINK_SCRIPT);
      job_begin("small64");
      schedule_boundary_stalls(1, 2, 1);
      job_end(result);
      job_begin("small64");
      schedule_boundary_stalls(3, 5, 1);
      job_end(result);
      job_begin("small64");
      schedule_boundary_stalls(33, 70, 7);
      job_end(result);
      compare_sampling(reference, result, "long stalls in every group");

      // Worst patterns, each for a stretch of the job
      job_begin("small64");
      fork
        cycle_patterns();
      join_none
      job_end(result);
      disable_patterns = 1'b1;
      wait (!patterns_running);
      disable_patterns = 1'b0;

      // Slow and random sinks, with gaps in the load stream
      sink.set_mode(SINK_RANDOM, 25);
      run_job("small64", result);
      compare_sampling(reference, result, "random ready a quarter of the cycles");
      source.gap_percent = 40;
      sink.set_mode(SINK_RANDOM, 75);
      run_job("small64", result);
      source.gap_percent = 0;

      // Start commands, writes and runs over edge L + 7 with the output stream held
      phase_command_cases(1 << PHASE_STALL);
    endtask

    static function automatic void compare_sampling(input job_result_t reference, input job_result_t result,
                                             input string context_text);
      if (result.sample_cycles != reference.sample_cycles || result.iteration_max != reference.iteration_max
          || result.load_cycles != reference.load_cycles) begin
        fail($sformatf("%s: load %0d, sample %0d, iteration %0d; with out_ready high %0d, %0d, %0d", context_text,
                       result.load_cycles, result.sample_cycles, result.iteration_max, reference.load_cycles,
                       reference.sample_cycles, reference.iteration_max));
      end
    endfunction

    static task automatic cycle_patterns();
      logic [63:0] patterns [8];
      int lengths [8];
      patterns = '{64'b10, 64'b100, 64'b110, 64'b1000, 64'b1111_1110, 64'b0000_0001, 64'h1, 64'h7FFF_FFFF};
      lengths = '{2, 3, 3, 4, 8, 8, 64, 32};
      patterns_running = 1'b1;
      for (int round = 0; round < 4 && !disable_patterns; round++) begin
        for (int index = 0; index < 8 && !disable_patterns; index++) begin
          sink.set_pattern(patterns[index], lengths[index]);
          for (int count = 0; count < 150 && !disable_patterns; count++) begin
            @(posedge clk);
          end
        end
      end
      sink.set_mode(SINK_ALWAYS);
      patterns_running = 1'b0;
    endtask

    static task automatic test_stalls_workload();
      job_result_t result;
      set_watchdog(80000.0);
      source.gap_percent = 20;
      sink.set_mode(SINK_RANDOM, 60);
      job_patience = 14;
      job_begin("workload");

      // Slow the sink for the second half of the groups, so both buffers fill
      while (sink.received < (job_centroids / 2) * GROUP_SIZE) begin
        @(posedge clk);
      end
      sink.set_mode(SINK_RANDOM, 8);
      job_end(result);
      say($sformatf("stalls_workload: %0d cycles with out_valid high and out_ready low", sink.stall_cycles));
    endtask

    static task automatic test_extremes();
      job_result_t result;
      set_watchdog(30000.0);
      source.gap_percent = 25;
      sink.set_mode(SINK_RANDOM, 70);
      job_patience = 6;
      run_job("extremes", result);
      source.gap_percent = 0;
      sink.set_mode(SINK_ALWAYS);
      run_job("extremes_full", result);
    endtask

    static task automatic test_ties();
      job_result_t result;
      set_watchdog(20000.0);
      sink.set_mode(SINK_ALWAYS);
      run_job("ties", result);
      sink.set_mode(SINK_AFTER_VALID);
      sink.after_valid_delay = 1;
      job_patience = 8;
      run_job("ties", result);
    endtask

    // Clouds of the back-to-back loads, in order
    static function automatic string short_load_name(input int index);
      return index % 3 == 1 ? "short_load_n2" : "short_load_n3";
    endfunction

    // Loads back to back with the next cloud already waiting at the port
    static task automatic test_short_load();
      job_result_t result;
      set_watchdog(30000.0);
      sink.set_mode(SINK_ALWAYS);
      for (int index = 0; index < 6; index++) begin
        push_case_beats(short_load_name(index));
      end
      for (int index = 0; index < 6; index++) begin
        if (index == 3) begin
          source.gap_percent = 50;
        end
        job_begin(short_load_name(index), 1'b1, 1'b0);
        job_end(result);
        if (index < 5 && !in_valid && source.gap_percent == 0) begin
          fail("short_load: in_valid did not stay high across the end of the load");
        end
      end
      source.gap_percent = 0;
    endtask

    // Packets back to back

    static function automatic longint shadow_value(input logic [7:0] address);
      case (address)
        ADDRESS_POINT_COUNT: return shadow_points;
        ADDRESS_CENTROID_COUNT: return shadow_centroids;
        ADDRESS_FIRST_INDEX: return shadow_first;
        default: return shadow_radius;
      endcase
    endfunction

    static function automatic void shadow_store(input logic [7:0] address, input longint value);
      case (address)
        ADDRESS_POINT_COUNT: shadow_points = value;
        ADDRESS_CENTROID_COUNT: shadow_centroids = value;
        ADDRESS_FIRST_INDEX: shadow_first = value;
        default: shadow_radius = value;
      endcase
    endfunction

    static function automatic string packet_text(input int index);
      case (burst[index].kind)
        PACKET_WRITE: return $sformatf("packet %0d (write of 0x%0h to 0x%02h)", index, burst[index].data,
                                       burst[index].address);
        PACKET_START: return $sformatf("packet %0d (start command)", index);
        PACKET_STATUS: return $sformatf("packet %0d (STATUS read)", index);
        default: return $sformatf("packet %0d (read of 0x%02h)", index, burst[index].address);
      endcase
    endfunction

    static function automatic string outcome_text(input bit taken);
      if (taken) begin
        return "taken";
      end
      return "ignored";
    endfunction

    // Queue one packet. A write records the value that its register keeps if it is ignored.
    static function automatic void burst_add(input packet_kind_t kind, input logic [7:0] address = 8'h00,
                                             input longint data = 0);
      packet_t packet;
      packet.kind = kind;
      packet.address = kind == PACKET_START ? ADDRESS_CONTROL : kind == PACKET_STATUS ? ADDRESS_STATUS : address;
      packet.data = kind == PACKET_START ? 1 : data & width_mask(register_width(address));
      packet.previous = shadow_value(address);
      packet.previous_known = shadows_known;
      packet.run = 0;
      packet.value = 0;
      packet.taken = 1'b0;
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_WRITE && burst[index].address == address) begin
          packet.previous = burst[index].data;
          packet.previous_known = 1'b1;
        end
      end
      burst.push_back(packet);
    endfunction

    // Send the queued packets with one idle cycle between them
    static task automatic burst_send();
      int run;
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_WRITE || burst[index].kind == PACKET_START) begin
          ring.write_register(burst[index].address, burst[index].data, 8'h00, run);
        end else begin
          ring.send_read(burst[index].address, run);
        end
        burst[index].run = run;
      end
      ring.wait_run(run);

      // Check the spacing and collect the reads
      foreach (burst[index]) begin
        run = burst[index].run;
        if (index > 0) begin
          realtime gap;
          gap = ring.run_start_time[run] - ring.run_idle_time[burst[index - 1].run];
          if (gap < RING_PERIOD - 0.01 || gap > RING_PERIOD + 0.01) begin
            fail($sformatf("bench: %s began %0.3f ns after the last idle edge, not one ring cycle", packet_text(index),
                           gap));
          end
        end
        if (burst[index].kind == PACKET_WRITE || burst[index].kind == PACKET_START) begin
          if (!ring.run_write_acted[run]) begin
            fail($sformatf("ring: %s was not complete at the node", packet_text(index)));
          end
        end else if (ring.run_read_bytes[run] != 5) begin
          fail($sformatf("ring: %s did not return five data flits", packet_text(index)));
        end else begin
          burst[index].value = longint'(ring.run_read_data[run]);
        end
      end
    endtask

    // Find the last read of a register after a packet, unless a later write changes it
    static function automatic bit final_value(input int from, output longint value);
      bit found;
      found = 1'b0;
      value = 0;
      for (int index = from + 1; index < burst.size(); index++) begin
        if (burst[index].kind == PACKET_WRITE && burst[index].address == burst[from].address) begin
          return 1'b0;
        end
        if (burst[index].kind == PACKET_READ && burst[index].address == burst[from].address) begin
          found = 1'b1;
          value = burst[index].value;
        end
      end
      return found;
    endfunction

    // Bit 6 at the next point that shows it, where a taken start ends the search
    // because the bit may have fallen before that start
    static function automatic bit next_pending(input int from, output bit pending);
      pending = 1'b0;
      for (int index = from + 1; index < burst.size(); index++) begin
        if (burst[index].kind == PACKET_STATUS) begin
          pending = burst[index].value[STATUS_PENDING];
          return 1'b1;
        end
        if (burst[index].kind == PACKET_START) begin
          pending = 1'b1;
          return !burst[index].taken;
        end
      end
      return 1'b0;
    endfunction

    // Judge each packet against bit 6, which is high in one interval from a
    // taken start until its handshake completes on the ring side. The burst
    // follows a STATUS read with bit 6 low, and its starts are already marked
    // taken or not from the job and the refused bit.
    static function automatic void burst_judge(input string context_text);
      bit pending;
      bit after;
      bit bounded;
      longint value;
      string verdict;
      pending = 1'b0;
      foreach (burst[index]) begin
        case (burst[index].kind)
          PACKET_STATUS: begin
            if (!pending && burst[index].value[STATUS_PENDING]) begin
              fail($sformatf("%s: %s shows bit 6 high, with no start taken since it read low", context_text,
                             packet_text(index)));
            end

            // Two-flop synchronizers at both ends keep the handshake open for
            // more than the five ring cycles up to this packet's STATUS byte
            if (index > 0 && burst[index - 1].kind == PACKET_START && burst[index - 1].taken
                && !burst[index].value[STATUS_PENDING]) begin
              fail($sformatf("%s: %s, right after a taken start command, shows bit 6 low (STATUS %s)", context_text,
                             packet_text(index), status_text(burst[index].value[7:0])));
            end
            pending = burst[index].value[STATUS_PENDING];
            say($sformatf("%s: %s: %s", context_text, packet_text(index), status_text(burst[index].value[7:0])));
          end
          PACKET_START: begin
            if (!pending && !burst[index].taken) begin
              fail($sformatf("%s: %s was ignored, although bit 6 read low before it", context_text,
                             packet_text(index)));
            end
            say($sformatf("%s: %s %s", context_text, packet_text(index), outcome_text(burst[index].taken)));
            pending = 1'b1;
          end
          PACKET_WRITE: begin
            if (final_value(index, value)) begin
              if (value == burst[index].data) begin
                burst[index].taken = 1'b1;
              end else if (!burst[index].previous_known || value != burst[index].previous) begin
                fail($sformatf("%s: register 0x%02h reads 0x%0h after %s, neither the new nor the old value",
                               context_text, burst[index].address, value, packet_text(index)));
              end
              bounded = next_pending(index, after);
              if (!pending && !burst[index].taken) begin
                fail($sformatf("%s: %s was ignored, although bit 6 read low before it", context_text,
                               packet_text(index)));
              end
              if (pending && bounded && after && burst[index].taken) begin
                fail($sformatf("%s: %s was taken, although bit 6 was high before and after it", context_text,
                               packet_text(index)));
              end
              if (!pending) begin
                verdict = "bit 6 low before it";
              end else if (bounded && after) begin
                verdict = "bit 6 high before and after it";
              end else begin
                verdict = "bit 6 fell in between, so either outcome is allowed";
              end
              say($sformatf("%s: %s %s, %s", context_text, packet_text(index), outcome_text(burst[index].taken),
                            verdict));
            end
          end
          default: begin
          end
        endcase
      end
    endfunction

    // Start a job with configuration writes, a start command and the packets
    // of the layout back to back, holding the load until the packets are done.
    // The layout's writes use the configuration of the case other.
    static task automatic back_to_back_round(input string name, input int layout, input string other);
      job_result_t result;
      logic [7:0] status;
      longint other_config [4];
      longint value;
      logic [7:0] addresses [4];
      int starts;
      string context_text;
      addresses = '{ADDRESS_POINT_COUNT, ADDRESS_CENTROID_COUNT, ADDRESS_FIRST_INDEX, ADDRESS_RADIUS_SQ};
      context_text = $sformatf("back to back, %s, layout %0d", name, layout);
      say(context_text);

      // Values for the layout's writes
      read_case(other);
      other_config = '{longint'(job_points), longint'(job_centroids), longint'(job_first), job_radius};

      // Queue the records and allow the load, but hold its beats back
      source.clear();
      sink.clear();
      push_case_records(name);
      source.arm(beat_count(job_points));
      sink.arm();

      // Bit 6 must read low before the burst
      ring.idle(SNAPSHOT_LATENCY);
      expect_status(8'h41, 8'h00, {context_text, ", before the packets"}, status);

      // Configuration writes where a register differs from the case, then the start
      burst.delete();
      for (int index = 0; index < 4; index++) begin
        value = index == 0 ? job_points : index == 1 ? job_centroids : index == 2 ? job_first : job_radius;
        if (!shadows_known || shadow_value(addresses[index]) != value) begin
          burst_add(PACKET_WRITE, addresses[index], value);
        end
      end
      burst_add(PACKET_START);
      case (layout)
        0: begin
          burst_add(PACKET_STATUS);
          burst_add(PACKET_WRITE, ADDRESS_POINT_COUNT, other_config[0]);
          burst_add(PACKET_STATUS);
          burst_add(PACKET_START);
          burst_add(PACKET_STATUS);
          burst_add(PACKET_WRITE, ADDRESS_CENTROID_COUNT, other_config[1]);
          burst_add(PACKET_STATUS);
        end
        1: begin
          burst_add(PACKET_WRITE, ADDRESS_POINT_COUNT, other_config[0]);
          burst_add(PACKET_STATUS);
          burst_add(PACKET_WRITE, ADDRESS_FIRST_INDEX, other_config[2]);
          burst_add(PACKET_STATUS);
        end
        2: begin
          burst_add(PACKET_START);
          burst_add(PACKET_STATUS);
          burst_add(PACKET_WRITE, ADDRESS_RADIUS_SQ, other_config[3]);
          burst_add(PACKET_STATUS);
        end
        default: begin
          burst_add(PACKET_STATUS);
          burst_add(PACKET_STATUS);
        end
      endcase
      foreach (addresses[index]) begin
        burst_add(PACKET_READ, addresses[index]);
      end
      burst_send();

      // The core reports the job in load and the second start's outcome
      ring.idle(SNAPSHOT_LATENCY);
      read_status(status);
      if (status[6:0] != {1'b0, 1'b0, 1'b0, status[STATUS_REFUSED], 2'd1, 1'b1}) begin
        fail($sformatf("%s: STATUS after the packets is %s, expected the job in load and nothing pending",
                       context_text, status_text(status)));
      end

      // Mark the starts: the first runs the job, a second is refused if taken
      starts = 0;
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_START) begin
          burst[index].taken = starts == 0 ? source.first_ready_cycle >= 0 : status[STATUS_REFUSED];
          starts++;
        end
      end
      if (starts < 2 && status[STATUS_REFUSED]) begin
        fail($sformatf("%s: refused bit set with a single start command", context_text));
      end
      burst_judge(context_text);

      // Keep the registers as read back
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_READ) begin
          shadow_store(burst[index].address, burst[index].value);
        end
      end
      shadows_known = 1'b1;

      // Let the load run and check the job against the case
      push_case_beats(name);
      job_end(result, status[STATUS_REFUSED]);
    endtask

    // Hold the core in reset so that the request stays high and bit 6 with
    // it, and send writes and a second start between STATUS reads
    static task automatic back_to_back_in_reset(input string other);
      logic [7:0] status;
      longint other_config [4];
      int starts;
      string context_text;
      context_text = "back to back, core held in reset";
      say(context_text);
      read_case(other);
      other_config = '{longint'(job_points), longint'(job_centroids), longint'(job_first), job_radius};
      source.clear();
      sink.clear();
      ring.idle(SNAPSHOT_LATENCY);
      expect_status(8'h41, 8'h00, {context_text, ", before the packets"}, status);
      @(negedge clk);
      set_core_reset(1'b0);
      repeat (4) @(posedge clk);

      // Writes and a start while the first start waits for the core
      burst.delete();
      burst_add(PACKET_START);
      burst_add(PACKET_STATUS);
      burst_add(PACKET_WRITE, ADDRESS_POINT_COUNT, other_config[0]);
      burst_add(PACKET_STATUS);
      burst_add(PACKET_START);
      burst_add(PACKET_STATUS);
      burst_add(PACKET_WRITE, ADDRESS_FIRST_INDEX, other_config[2]);
      burst_add(PACKET_STATUS);
      burst_add(PACKET_READ, ADDRESS_POINT_COUNT);
      burst_add(PACKET_READ, ADDRESS_FIRST_INDEX);
      burst_send();

      // The first start raised the request, and bit 6 then stays high
      starts = 0;
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_START) begin
          burst[index].taken = starts == 0;
          starts++;
        end
      end
      burst_judge(context_text);

      // Release the core, which drops the request
      @(negedge clk);
      set_core_reset(1'b1);
      repeat (4) @(posedge clk);
      ring.idle(2 * SNAPSHOT_LATENCY);
      expect_status(8'h5F, 8'h10, {context_text, ", after the reset"}, status);
      foreach (burst[index]) begin
        if (burst[index].kind == PACKET_READ) begin
          shadow_store(burst[index].address, burst[index].value);
        end
      end
    endtask

    static task automatic test_back_to_back();
      set_watchdog(60000.0);
      sink.set_mode(SINK_ALWAYS);

      // A STATUS read, then writes and a start, with the job held in load
      back_to_back_round("small64", 0, "n17");

      // A write in the packet after the start
      back_to_back_round("n17", 1, "small64");

      // A start in the packet after the start
      back_to_back_round("small64", 2, "ties");

      // Writes between reads of bit 6 high
      back_to_back_in_reset("n17");

      // The radius written during the last job serves the next one
      back_to_back_round("ties", 3, "ties");

      // A write, a STATUS read or a second start at each edge from L + 2 to L + 9
      command_next_cases();

      // Start commands, writes and runs over edge L + 7 in load, sampling and query
      phase_command_cases(1 << PHASE_LOAD | 1 << PHASE_SAMPLING | 1 << PHASE_QUERY);
    endtask

    static function automatic string flit_text(input logic [63:0] flits);
      if (flits[48]) begin
        return flits[47:40] == ADDRESS_CONTROL ? "start command" : $sformatf("write to 0x%02h", flits[47:40]);
      end
      return $sformatf("read of 0x%02h", flits[47:40]);
    endfunction

    // Run the generated cases of a start followed by another packet. Each
    // case begins with a core reset, so the core is idle with its counters at
    // 0, and the start's job waits in its load phase until the next reset.
    static task automatic command_next_cases();
      logic [63:0] words [RING_CASE_WORDS];
      logic [7:0] flits [16];
      int runs [$];
      int lines [$];
      int gaps [$];
      int run;
      int line;
      int cases;
      int judged;
      string path;
      string outcome;
      logic [39:0] data;
      logic [39:0] expected;
      logic [39:0] mask;
      path = "tests/cases/command_next.ring.hex";
      say("start command followed by a packet at each edge from L + 2 to L + 9");
      foreach (words[index]) begin
        words[index] = '1;
      end
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
      $readmemh(path, words);
      if (words[RING_CASE_WORDS - 1] != '1) begin
        fail($sformatf("case file %s holds more than %0d packets", path, RING_CASE_WORDS / 4 - 1));
      end
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      cases = 0;
      judged = 0;
      line = 0;
      while (line < RING_CASE_WORDS / 4 && words[4 * line] != '1) begin

        // Return to an idle core, then send the case's packets at their gaps
        core_reset_pulse(4);
        source.clear();
        sink.clear();
        source.arm(1);
        sink.arm();
        ring.idle(RING_CASE_LEAD);
        runs.delete();
        lines.delete();
        gaps.delete();
        do begin
          for (int index = 0; index < 8; index++) begin
            flits[index] = words[4 * line + 1][8 * (7 - index) +: 8];
          end
          if (words[4 * line] == 0) begin
            ring.send_run(flits, 8, run);
          end else begin
            ring.send_after(flits, 8, int'(words[4 * line]), run);
          end
          runs.push_back(run);
          lines.push_back(line);
          gaps.push_back(int'(words[4 * line]));
          line++;
        end while (line < RING_CASE_WORDS / 4 && words[4 * line] != '1 && words[4 * line] != 0);
        ring.wait_run(run);
        if (runs.size() < 3) begin
          fail($sformatf("case file %s: case %0d has fewer than three packets", path, cases));
          break;
        end

        // Check the gaps and every read against the model
        outcome = "";
        foreach (runs[index]) begin
          run = runs[index];
          if (index > 0) begin
            realtime gap;
            gap = ring.run_start_time[run] - ring.run_idle_time[runs[index - 1]];
            if (gap < gaps[index] * RING_PERIOD - 0.01 || gap > gaps[index] * RING_PERIOD + 0.01) begin
              fail($sformatf("bench: command case %0d: packet %0d began %0.3f ns after the last idle edge, not %0d cycles",
                             cases, index, gap, gaps[index]));
            end
          end
          if (words[4 * lines[index] + 1][48]) begin
            if (!ring.run_write_acted[run]) begin
              fail($sformatf("ring: command case %0d: %s did not reach the node whole", cases,
                             flit_text(words[4 * lines[index] + 1])));
            end
            continue;
          end
          data = ring.run_read_data[run];
          expected = words[4 * lines[index] + 2][39:0];
          mask = words[4 * lines[index] + 3][39:0];
          if (ring.run_read_bytes[run] != 5) begin
            fail($sformatf("ring: command case %0d: %s did not return five data flits", cases,
                           flit_text(words[4 * lines[index] + 1])));
          end else if ((data & mask) != (expected & mask)) begin
            fail($sformatf("ring: command case %0d: %s after %0d idle cycles returned 0x%010h, the model gives 0x%010h in bits 0x%010h",
                           cases, flit_text(words[4 * lines[index] + 1]), gaps[index], data, expected, mask));
          end
          judged++;
          outcome = {outcome, $sformatf(" 0x%0h", data)};
        end
        say($sformatf("command case %0d: %s at L + %0d; reads%s", cases, flit_text(words[4 * lines[2] + 1]),
                      gaps[2] + 1, outcome));
        cases++;
      end
      if (cases == 0) begin
        fail($sformatf("case file %s holds no case", path));
      end
      say($sformatf("command cases: %0d cases, %0d reads judged against the model", cases, judged));

      // End the last case's job
      core_reset_pulse(4);
      after_core_reset("after the command cases");
    endtask

    // Commands while a job runs

    static function automatic string phase_name(input int phase);
      case (phase)
        PHASE_LOAD: return "load";
        PHASE_SAMPLING: return "sampling";
        PHASE_QUERY: return "query";
        default: return "stall";
      endcase
    endfunction

    // Job that the configuration written in each phase gives
    static function automatic string phase_next_job(input int phase);
      case (phase)
        PHASE_LOAD: return "phase_first";
        PHASE_SAMPLING: return "phase_radius";
        PHASE_QUERY: return "phase_centroids";
        default: return "phase_points";
      endcase
    endfunction

    static function automatic longint reference_counter(input job_result_t reference, input logic [7:0] address);
      case (address)
        ADDRESS_LOAD_CYCLES: return reference.load_cycles;
        ADDRESS_SAMPLE_CYCLES: return reference.sample_cycles;
        ADDRESS_QUERY_CYCLES: return reference.query_cycles;
        default: return reference.iteration_max;
      endcase
    endfunction

    // Send the packets of lines first to last at their gaps, the first one at once
    static task automatic phase_send(ref logic [63:0] words [PHASE_CASE_WORDS], input int first, input int last,
                                     ref int runs [$]);
      logic [7:0] flits [16];
      int count;
      int gap;
      int run;
      runs.delete();
      for (int line = first; line <= last; line++) begin
        count = int'(words[PHASE_LINE_WORDS * line + 1]);
        for (int index = 0; index < 16; index++) begin
          flits[index] = index < 8 ? words[PHASE_LINE_WORDS * line + 2][8 * (7 - index) +: 8] : 8'h30 + index;
        end
        gap = int'(words[PHASE_LINE_WORDS * line]);
        if (line == first) begin
          ring.send_run(flits, count, run);
        end else begin
          ring.send_after(flits, count, gap, run);
        end
        runs.push_back(run);
      end
      ring.wait_run(run);
    endtask

    // Check the gaps, the writes that must reach the node and every read
    // against the model, and a FINAL counter against the undisturbed job
    static task automatic phase_judge(ref logic [63:0] words [PHASE_CASE_WORDS], input int first, ref int runs [$],
                                      input job_result_t reference, input string context_text, inout int judged,
                                      inout string outcome);
      logic [63:0] head;
      logic [39:0] data;
      logic [39:0] expected;
      logic [39:0] mask;
      longint final_value;
      int line;
      int run;
      int count;
      bit taken;
      foreach (runs[index]) begin
        line = first + index;
        run = runs[index];
        head = words[PHASE_LINE_WORDS * line + 2];
        count = int'(words[PHASE_LINE_WORDS * line + 1]);
        taken = head[63:56] == 8'h00;
        if (index > 0) begin
          realtime gap;
          gap = ring.run_start_time[run] - ring.run_idle_time[runs[index - 1]];
          if (gap < words[PHASE_LINE_WORDS * line] * RING_PERIOD - 0.01
              || gap > words[PHASE_LINE_WORDS * line] * RING_PERIOD + 0.01) begin
            fail($sformatf("bench: %s: packet %0d began %0.3f ns after the last idle edge, not %0d cycles", context_text,
                           index, gap, words[PHASE_LINE_WORDS * line]));
          end
        end
        if (!taken) begin
          continue;
        end
        if (head[48]) begin
          if (ring.run_write_acted[run] != (count == 8)) begin
            fail($sformatf("ring: %s: %0d-flit %s reached the node whole %0d", context_text, count, flit_text(head),
                           ring.run_write_acted[run]));
          end
          continue;
        end
        data = ring.run_read_data[run];
        expected = words[PHASE_LINE_WORDS * line + 3][39:0];
        mask = words[PHASE_LINE_WORDS * line + 4][39:0];
        if (ring.run_read_bytes[run] != 5) begin
          fail($sformatf("ring: %s: %s did not return five data flits", context_text, flit_text(head)));
          continue;
        end
        if ((data & mask) != (expected & mask)) begin
          fail($sformatf("ring: %s: packet %0d, %s, returned 0x%010h, the model gives 0x%010h in bits 0x%010h",
                         context_text, index, flit_text(head), data, expected, mask));
        end
        if (words[PHASE_LINE_WORDS * line + 5][0]) begin
          final_value = reference_counter(reference, head[47:40]);
          if (longint'(data[31:0]) != final_value) begin
            fail($sformatf("ring: %s: packet %0d, %s, returned %0d, the job run undisturbed ends with %0d",
                           context_text, index, flit_text(head), data[31:0], final_value));
          end
        end
        judged++;
        outcome = {outcome, $sformatf(" 0x%0h", data)};
      end
    endtask

    // Run the generated cases of start commands, configuration writes and
    // runs over edge L + 7 while a job is in one phase, for the phases in
    // the mask (bit 1 load to bit 4 stall). Each job must end with the
    // records of its own configuration, and the next command must run the
    // configuration written in the phase.
    static task automatic phase_command_cases(input int phases);
      logic [63:0] words [PHASE_CASE_WORDS];
      job_result_t reference;
      job_result_t result;
      int runs [$];
      int line;
      int first;
      int ends;
      int last;
      int phase;
      int number;
      int cases;
      int judged;
      longint total;
      longint sampling_cycles;
      string path;
      string context_text;
      string outcome;
      path = "tests/cases/phase_commands.ring.hex";
      foreach (words[index]) begin
        words[index] = '1;
      end
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
      $readmemh(path, words);
      if (words[PHASE_CASE_WORDS - 1] != '1) begin
        fail($sformatf("case file %s holds more than %0d packets", path, PHASE_CASE_WORDS / PHASE_LINE_WORDS - 1));
      end
      set_watchdog($realtime + 400000.0);

      // The job undisturbed, which sets the FINAL counters
      say("phase cases: the job run undisturbed");
      sink.set_mode(SINK_ALWAYS);
      source.gap_percent = 0;
      run_job("phase", reference);

      cases = 0;
      judged = 0;
      line = 0;
      number = -1;
      while (line < PHASE_CASE_WORDS / PHASE_LINE_WORDS && words[PHASE_LINE_WORDS * line] != '1) begin
        number++;
        if (words[PHASE_LINE_WORDS * line] != PHASE_CASE_HEADER) begin
          fail($sformatf("case file %s: line %0d is not a case header", path, line));
          break;
        end
        phase = int'(words[PHASE_LINE_WORDS * line + 1]);

        // Find the packets during the phase and after the job
        first = line + 1;
        ends = -1;
        line = first;
        while (line < PHASE_CASE_WORDS / PHASE_LINE_WORDS && words[PHASE_LINE_WORDS * line] != '1
               && words[PHASE_LINE_WORDS * line] != PHASE_CASE_HEADER) begin
          if (words[PHASE_LINE_WORDS * line] == PHASE_AFTER_END) begin
            ends = line;
          end
          line++;
        end
        last = line - 1;
        if (ends <= first || ends > last) begin
          fail($sformatf("case file %s: case %0d has no packets during or after the job", path, number));
          break;
        end
        if (!phases[phase]) begin
          continue;
        end
        context_text = $sformatf("phase case %0d (%s)", number, phase_name(phase));
        say($sformatf("%s: start command and writes in %s, then job %s", context_text, phase_name(phase),
                      phase_next_job(phase)));

        // Start the job, holding its beats back in the load case, where the case sends the start
        read_case("phase");
        configure(job_points, job_centroids, job_first, job_radius);
        source.clear();
        sink.clear();
        sink.set_mode(phase == PHASE_STALL ? SINK_LOW : SINK_ALWAYS);
        if (phase == PHASE_LOAD) begin
          push_case_records("phase");
          source.arm(beat_count(job_points));
          sink.arm();
        end else begin
          job_begin("phase", 1'b0);
        end
        total = longint'(job_centroids) * GROUP_SIZE;
        sampling_cycles = longint'(job_centroids - 1) * (word_count(job_points) + ITERATION_OVERHEAD);

        // Wait for the phase, and let its status reach the ring
        while ((phase == PHASE_SAMPLING && source.allowed > 0) || (phase == PHASE_QUERY && sink.first_record_cycle < 0)
               || (phase == PHASE_STALL && !out_valid)) begin
          @(posedge clk);
        end
        ring.idle(SNAPSHOT_LATENCY + 4);

        outcome = "";
        phase_send(words, first, ends - 1, runs);

        // The job must still be in the phase after the last packet
        case (phase)
          PHASE_LOAD: begin
            if (source.first_ready_cycle < 0 || source.taken != 0) begin
              fail($sformatf("bench: %s: the job left its load phase or never started", context_text));
            end
          end
          PHASE_SAMPLING: begin
            if (core_cycle - source.last_beat_cycle >= sampling_cycles || sink.first_record_cycle >= 0) begin
              fail($sformatf("bench: %s: the packets took %0d cycles from the last beat, sampling takes %0d",
                             context_text, core_cycle - source.last_beat_cycle, sampling_cycles));
            end
          end
          PHASE_QUERY: begin
            if (sink.received >= total) begin
              fail($sformatf("bench: %s: the job ended before the last packet", context_text));
            end
          end
          default: begin
            if (sink.received != 0 || !out_valid) begin
              fail($sformatf("bench: %s: the output stream moved during the packets", context_text));
            end
          end
        endcase
        phase_judge(words, first, runs, reference, context_text, judged, outcome);

        // Let the job finish, with the records of its own configuration
        if (phase == PHASE_LOAD) begin
          push_case_beats("phase");
        end
        sink.set_mode(SINK_ALWAYS);
        job_end(result, 1'b1);
        phase_send(words, ends, last, runs);
        phase_judge(words, ends, runs, reference, context_text, judged, outcome);
        say($sformatf("%s: reads%s", context_text, outcome));

        // The next command runs the configuration written in the phase
        job_begin(phase_next_job(phase), 1'b0);
        job_end(result);
        shadow_points = job_points;
        shadow_centroids = job_centroids;
        shadow_first = job_first;
        shadow_radius = job_radius;
        cases++;
      end
      if (cases == 0) begin
        fail($sformatf("case file %s holds no case for the phases 0x%0h", path, phases));
      end
      say($sformatf("phase cases: %0d cases, %0d reads judged against the model", cases, judged));
    endtask

    // Refused start commands

    static task automatic expect_refusal(input longint points, input longint centroids, input longint first,
                                  input string context_text);
      job_result_t original;
      job_result_t changed;
      logic [7:0] status_before;
      logic [7:0] status;
      int run;
      read_status(status_before);
      read_counters(original);
      configure(points, centroids, first, 40'h100);
      source.disarm();
      source.offer_junk = 1'b1;
      sink.clear();
      say($sformatf("refusal: %s (N %0d, M %0d, first %0d)", context_text, points, centroids, first));
      start_command(run);
      ring.idle(2 * SNAPSHOT_LATENCY);
      expect_status(8'h7F, {1'b0, 1'b0, status_before[STATUS_DONE], 1'b0, 1'b1, 2'd0, 1'b0}, context_text, status);
      read_counters(changed);
      if (changed.load_cycles != original.load_cycles || changed.sample_cycles != original.sample_cycles
          || changed.query_cycles != original.query_cycles || changed.iteration_max != original.iteration_max) begin
        fail($sformatf("%s: the counters changed on a refused command", context_text));
      end
      source.offer_junk = 1'b0;
    endtask

    static task automatic test_limits();
      job_result_t result;
      longint value;
      longint original;
      logic [7:0] status;
      int run;
      logic [7:0] unused [9];
      set_watchdog(150000.0);
      sink.set_mode(SINK_ALWAYS);

      // Register map
      say("register map");
      ring.expect_register(ADDRESS_INFO, INFO_VALUE, "INFO");
      ring.expect_register(ADDRESS_CONTROL, 0, "CONTROL");
      unused = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
      foreach (unused[index]) begin
        ring.write_checked(unused[index], 40'hFF_FFFF_FFFF);
        ring.expect_register(unused[index], 0, "unused address");
      end
      configure(40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF);
      expect_configuration("all-ones write");
      for (logic [7:0] address = ADDRESS_STATUS; address <= ADDRESS_INFO; address++) begin
        ring.read_value(address, original);
        ring.write_checked(address, 40'h5A_A5C3_3C96);
        ring.expect_register(address, original, "write to a read-only register");
      end

      // Smallest job, no sampling iteration
      run_job("n1", result);

      // Every refused value, each followed by a job that clears the refused bit
      say("refused start commands");
      read_case("n17");
      expect_refusal(0, 1, 0, "N = 0");
      run_job("n1", result);
      expect_refusal(4097, 1, 0, "N = 4097");
      run_job("n1", result);
      expect_refusal(40'hFF_FFFF_FFFF, 1, 0, "N = 8191 after masking");
      run_job("n1", result);
      expect_refusal(17, 0, 0, "M = 0");
      run_job("n1", result);
      expect_refusal(17, 18, 0, "M > N");
      run_job("n1", result);
      expect_refusal(4096, 1025, 0, "M = 1025 with N = 4096");
      run_job("n1", result);
      expect_refusal(17, 17, 17, "first index = N");
      run_job("n1", result);
      expect_refusal(17, 17, 4095, "first index far beyond N");
      run_job("n1", result);

      // M = N
      run_job("n17", result);

      // Odd N at the top, with a start command and a configuration write while it runs
      job_begin("n4095");
      while (source.taken < 100) begin
        @(posedge clk);
      end
      read_case("n17");
      configure(job_points, job_centroids, job_first, job_radius);
      expect_configuration("configuration written while a job runs");
      start_command(run);
      read_case("n4095");
      job_end(result, 1'b1);

      // The next job takes the configuration written during the last one
      job_begin("n17", 1'b0);
      job_end(result);
    endtask

    // Core reset

    // Check that a core reset left the core idle, with nothing more to come
    static task automatic after_core_reset(input string context_text);
      logic [7:0] status;
      source.clear();
      sink.clear();
      source.offer_junk = 1'b1;
      sink.set_mode(SINK_ALWAYS);
      repeat (40) @(posedge clk);
      ring.idle(SNAPSHOT_LATENCY);
      expect_status(8'h5F, 8'h00, context_text, status);
      expect_counters_zero(context_text);
      source.offer_junk = 1'b0;
    endtask

    static task automatic test_core_reset();
      job_result_t result;
      logic [7:0] status;
      longint value;
      int run;
      set_watchdog(450000.0);

      // Reset in the load phase, offering a beat right after it
      say("core reset in load");
      sink.set_mode(SINK_ALWAYS);
      job_begin("n4095");
      while (source.taken < 300) begin
        @(posedge clk);
      end
      source.offer_junk = 1'b1;
      core_reset_pulse(4);
      after_core_reset("core reset in load");

      // Reset in sampling
      say("core reset in sampling");
      job_begin("small64");
      while (source.allowed > 0) begin
        @(posedge clk);
      end
      repeat (300) @(posedge clk);
      core_reset_pulse(4);
      after_core_reset("core reset in sampling");

      // Reset in query with records held in the FIFO
      say("core reset with records in the FIFO");
      sink.set_mode(SINK_LOW);
      job_begin("small64");
      while (sink.stall_cycles < 20) begin
        @(posedge clk);
      end
      core_reset_pulse(4);
      after_core_reset("core reset with records waiting");

      // Reset in query while records stream out
      say("core reset while records stream");
      job_begin("small64");
      while (sink.received < 45) begin
        @(posedge clk);
      end
      core_reset_pulse(4);
      after_core_reset("core reset while records stream");

      // A ring write and a ring read across a core reset
      say("ring accesses across core resets");
      fork
        ring.write_checked(ADDRESS_RADIUS_SQ, 40'h2_3456_789A);
        begin
          repeat (3) @(posedge ring_clk);
          core_reset_pulse(4);
        end
      join
      shadow_radius = 34'h2_3456_789A;
      fork
        ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, "read across a core reset");
        begin
          repeat (5) @(posedge ring_clk);
          core_reset_pulse(4);
        end
      join

      // Long core reset with a start command in flight
      say("long core reset with a start command in flight");
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      @(negedge clk);
      set_core_reset(1'b0);
      ring.write_register(ADDRESS_CONTROL, 40'd1, 8'h00, run);
      ring.wait_run(run);
      ring.idle(8);
      expect_status(8'h40, 8'h40, "start command while the core is in reset", status);
      ring.write_checked(ADDRESS_POINT_COUNT, 40'd5);
      ring.write_checked(ADDRESS_CONTROL, 40'd1);
      ring.expect_register(ADDRESS_POINT_COUNT, shadow_points, "configuration write while a command is in flight");
      @(negedge clk);
      set_core_reset(1'b1);
      repeat (4) @(posedge clk);
      ring.idle(2 * SNAPSHOT_LATENCY);
      expect_status(8'h5F, 8'h10, "command in flight through a core reset", status);
      ring.expect_register(ADDRESS_POINT_COUNT, shadow_points, "after the dropped command");
      run_job("n1", result);

      // Reset in each cycle of the command handshake
      say("core reset in each cycle of the command handshake");
      core_handshake_sweep();

      // Start commands in the first ring cycles after a core reset
      say("start commands right after a core reset");
      for (int gap = 0; gap < 4; gap++) begin
        start_after_reset(0, gap);
      end

      // A full job afterwards
      run_job("small64", result);
    endtask

    static task automatic core_handshake_sweep();
      job_result_t result;
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      run_job("n1", sweep_reference);
      for (int offset = -12; offset <= 110; offset++) begin
        core_handshake_trial(offset);
      end
      say($sformatf("core reset in the command handshake: %0d ran, %0d dropped, %0d ended by the reset", sweep_ran,
                    sweep_dropped, sweep_killed));
      say($sformatf("outcome by offset from -12 cycles: %s", sweep_outcomes));
    endtask

    // Start a one-point job and reset the core offset cycles after the command's run ends
    static task automatic core_handshake_trial(input int offset);
      realtime idle_time;
      realtime request_earliest;
      realtime request_latest;
      logic [7:0] status;
      bit job_before;
      bit job_after;
      bit dropped;
      bit must_run;
      bit may_run;
      bit may_have_seen;
      int run;
      job_result_t result;
      job_result_t counters;

      source.clear();
      sink.clear();
      push_case_beats("n1");
      push_case_records("n1");
      source.arm(1);
      sink.arm();
      sink.set_mode(SINK_ALWAYS);

      // The command's idle cycle is sampled 9.5 ring cycles after this edge
      @(negedge ring_clk);
      idle_time = $realtime + RING_PERIOD * 9.5;
      fork
        ring.write_register(ADDRESS_CONTROL, 40'd1, 8'h00, run);
        begin
          #(idle_time + offset * period_ns - $realtime - period_ns);
          core_reset_pulse(4);
        end
      join
      ring.wait_run(run);
      if (ring.run_idle_time[run] != idle_time) begin
        fail($sformatf("bench: command idle cycle at %0.3f, expected %0.3f", ring.run_idle_time[run], idle_time));
      end

      // Read STATUS once while the handshake settles, at a point that moves with the offset
      ring.idle((offset + 12) % 12);
      read_status(status);

      // The request rises with the idle cycle or one or two ring cycles later
      request_earliest = idle_time;
      request_latest = idle_time + 2 * RING_PERIOD;
      must_run = request_earliest > core_reset_b_time + 2 * period_ns;
      may_run = request_latest >= core_reset_b_time - 3 * period_ns;
      may_have_seen = core_reset_a_time > request_earliest + period_ns;
      job_before = source.first_ready_cycle >= 0 && source.first_ready_time < core_reset_a_time + 2 * period_ns;
      if (job_before) begin
        source.clear();
        sink.clear();
      end

      ring.idle(24);
      job_after = source.first_ready_cycle >= 0 && source.first_ready_time > core_reset_b_time;
      if (job_after) begin
        job_wait_records();
      end
      source.clear();
      sink.clear();
      ring.idle(SNAPSHOT_LATENCY);
      read_status(status);
      dropped = status[STATUS_DROPPED];
      if (status[STATUS_PENDING] || status[STATUS_BUSY] || status[2:1] != 0) begin
        fail($sformatf("core reset at offset %0d: STATUS %s, the handshake did not end idle", offset,
                       status_text(status)));
      end
      read_counters(counters);
      if (job_after) begin
        if (counters.load_cycles != sweep_reference.load_cycles
            || counters.query_cycles != sweep_reference.query_cycles) begin
          fail($sformatf("core reset at offset %0d: counters %0d %0d after the job, expected %0d %0d", offset,
                         counters.load_cycles, counters.query_cycles, sweep_reference.load_cycles,
                         sweep_reference.query_cycles));
        end
      end else if (counters.load_cycles != 0 || counters.sample_cycles != 0 || counters.query_cycles != 0) begin
        fail($sformatf("core reset at offset %0d: counters %0d %0d %0d, expected 0 after the reset", offset,
                       counters.load_cycles, counters.sample_cycles, counters.query_cycles));
      end
      if (job_after) begin
        sweep_ran++;
        sweep_outcomes = {sweep_outcomes, "R"};
        if (!may_run || dropped || job_before) begin
          fail($sformatf("core reset at offset %0d: the job ran after the reset (STATUS %s)", offset,
                         status_text(status)));
        end
        if (!status[STATUS_DONE]) begin
          fail($sformatf("core reset at offset %0d: job ended without done", offset));
        end
      end else if (dropped) begin
        sweep_dropped++;
        sweep_outcomes = {sweep_outcomes, "D"};
        if (must_run) begin
          fail($sformatf("core reset at offset %0d: command dropped although it came after the reset", offset));
        end
      end else begin
        sweep_killed++;
        sweep_outcomes = {sweep_outcomes, "K"};
        if (must_run || !may_have_seen) begin
          fail($sformatf("core reset at offset %0d: the command neither ran nor was dropped (STATUS %s)", offset,
                         status_text(status)));
        end
      end

      // Clear the dropped bit with a clean job
      if (dropped) begin
        run_job("n1", result);
      end
    endtask

    // Ring reset

    // Send a run of raw flits and wait for it to leave
    static task automatic send_raw(input logic [7:0] flits [16], input int count, output int run);
      ring.send_run(flits, count, run);
      ring.wait_run(run);
    endtask

    static task automatic test_packet_rules();
      logic [7:0] flits [16];
      int run;
      longint value;

      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);

      // Write addressed past the engine, forwarded with the hop count decremented
      ring.build_packet(flits, 8'h01, 8'h81, ADDRESS_POINT_COUNT, 40'h0AAA);
      send_raw(flits, 8, run);
      ring.build_packet(flits, 8'h7F, 8'h81, ADDRESS_POINT_COUNT, 40'h0AAB);
      send_raw(flits, 8, run);

      // Taken bit set, with and without a hop count
      ring.build_packet(flits, 8'h80, 8'h81, ADDRESS_POINT_COUNT, 40'h0AAC);
      send_raw(flits, 8, run);
      ring.build_packet(flits, 8'h85, 8'h80, ADDRESS_POINT_COUNT, 40'h0AAD);
      send_raw(flits, 8, run);

      // Runs of the wrong length, and headers of the wrong length
      ring.build_packet(flits, 8'h00, 8'h81, ADDRESS_POINT_COUNT, 40'h0AAE);
      send_raw(flits, 9, run);
      send_raw(flits, 7, run);
      send_raw(flits, 1, run);
      send_raw(flits, 2, run);
      send_raw(flits, 3, run);
      send_raw(flits, 16, run);
      ring.build_packet(flits, 8'h00, 8'h71, ADDRESS_POINT_COUNT, 40'h0AAF);
      send_raw(flits, 8, run);
      ring.build_packet(flits, 8'h00, 8'h91, ADDRESS_POINT_COUNT, 40'h0AB0);
      send_raw(flits, 8, run);
      ring.expect_register(ADDRESS_POINT_COUNT, shadow_points, "writes that must be discarded");

      // Reserved header bits are ignored
      ring.build_packet(flits, 8'h00, 8'h8F, ADDRESS_FIRST_INDEX, 40'h0123);
      send_raw(flits, 8, run);
      shadow_first = 12'h123;
      ring.build_packet(flits, 8'h00, 8'h8E, ADDRESS_FIRST_INDEX, 40'h0);
      send_raw(flits, 8, run);
      if (ring.run_read_data[run] != shadow_first) begin
        fail($sformatf("ring: read with reserved header bits returned 0x%0h", ring.run_read_data[run]));
      end

      // A long read run: data flits replaced, the rest forwarded unchanged
      ring.build_packet(flits, 8'h00, 8'h80, ADDRESS_FIRST_INDEX, 40'h0);
      send_raw(flits, 16, run);
      if (ring.run_read_data[run] != shadow_first) begin
        fail($sformatf("ring: long read run returned 0x%0h", ring.run_read_data[run]));
      end

      // Reads addressed past the engine keep their data
      ring.build_packet(flits, 8'h02, 8'h80, ADDRESS_FIRST_INDEX, 40'h12_3456_789A);
      send_raw(flits, 8, run);
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
    endtask

    // Reset the ring node at one flit of a packet, then send a read at the
    // first cycle that the specification allows
    static task automatic ring_reset_at_flit(input int flit, input logic [7:0] route, input logic [39:0] data);
      logic [7:0] flits [16];
      int run;
      int read_run;
      bit acted;
      realtime start_time;
      ring.build_packet(flits, route, 8'h81, ADDRESS_RADIUS_SQ, data);
      @(negedge ring_clk);
      fork
        ring.send_run(flits, 8, run);
        begin
          repeat (flit + 1) @(negedge ring_clk);
          ring_reset_now(4);
        end
      join

      // The write acts only when the whole run left before the reset
      acted = route == 8'h00 && flit >= 8;
      if (acted) begin
        shadow_radius = data & width_mask(34);
      end

      // First run after the reset: sampled at edge B + 3, after an idle cycle
      read_run = ring.driver_runs + 1;
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, $sformatf("ring reset at flit %0d", flit));
      if (ring.run_write_acted[run] != acted) begin
        fail($sformatf("bench: write with a reset at flit %0d modelled as acted %0d", flit, ring.run_write_acted[run]));
      end
      start_time = ring.run_start_time[read_run];
      if (flit >= 3 && (start_time < ring_reset_b_time + 3 * RING_PERIOD - 0.01
                        || start_time > ring_reset_b_time + 3 * RING_PERIOD + 0.01)) begin
        fail($sformatf("bench: read after the reset started at %0.3f, edge B + 3 is %0.3f", start_time,
                       ring_reset_b_time + 3 * RING_PERIOD));
      end
    endtask

    // Reset the ring node under a long run whose last eight flits form a
    // well-formed write, so that the tail starts at edge B + 1, B + 2 or B + 3
    static task automatic ring_reset_under_run(input int tail_edge);
      logic [7:0] packet [16];
      logic [7:0] flits [16];
      int run;
      ring.build_packet(packet, 8'h00, 8'h81, ADDRESS_RADIUS_SQ, 40'h3_0000_0000 | tail_edge);
      for (int index = 0; index < 16; index++) begin
        flits[index] = index < 8 ? 8'h00 : packet[index - 8];
      end
      @(negedge ring_clk);
      fork
        ring.send_run(flits, 16, run);
        begin
          repeat (5 - tail_edge) @(negedge ring_clk);
          ring_reset_now(4);
        end
      join
      ring.wait_run(run);
      if (ring.run_start_time[run] + 8 * RING_PERIOD != ring_reset_b_time + tail_edge * RING_PERIOD) begin
        fail($sformatf("bench: write tail began at %0.3f, not at edge B + %0d",
                       ring.run_start_time[run] + 8 * RING_PERIOD, tail_edge));
      end
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, $sformatf("write tail at edge B + %0d", tail_edge));
    endtask

    // Send a write that begins at edge B + 1 or B + 2, too early to be seen whole
    static task automatic ring_reset_then_run(input int start_edge);
      logic [7:0] flits [16];
      int run;
      ring.build_packet(flits, 8'h00, 8'h81, ADDRESS_RADIUS_SQ, 40'h3_1000_0000 | start_edge);
      @(negedge ring_clk);
      fork
        begin
          repeat (3 + start_edge) @(negedge ring_clk);
          ring.send_run(flits, 8, run);
        end
        ring_reset_now(4);
      join
      ring.wait_run(run);
      if (ring.run_start_time[run] != ring_reset_b_time + start_edge * RING_PERIOD) begin
        fail($sformatf("bench: run began at %0.3f, not at edge B + %0d", ring.run_start_time[run], start_edge));
      end
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, $sformatf("write begun at edge B + %0d", start_edge));
    endtask

    static task automatic test_ring_reset();
      job_result_t reference;
      job_result_t result;
      logic [7:0] status;
      int snapshot_dropped_seen;
      set_watchdog(200000.0);
      sink.set_mode(SINK_ALWAYS);

      say("packet rules");
      test_packet_rules();

      // Reset at each flit of a packet for the next node, then of one for this node
      say("ring reset at each flit of a packet");
      for (int flit = 0; flit <= 9; flit++) begin
        ring_reset_at_flit(flit, 8'h01, 40'h1_0000_0000 | flit);
      end
      for (int flit = 0; flit <= 9; flit++) begin
        ring_reset_at_flit(flit, 8'h00, 40'h2_0000_0000 | flit);
      end
      if (ring.truncated_runs == 0) begin
        fail("ring: no packet was cut by a reset");
      end

      // Runs in progress when the reset ends, and runs that begin too early
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        ring_reset_under_run(edge_number);
      end
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        ring_reset_then_run(edge_number);
      end

      // Resets in load, sampling and query of a job, which must finish
      say("ring resets during a job");
      read_case("n4095");
      job_begin("n4095");
      while (source.taken < 200) begin
        @(posedge clk);
      end
      ring_reset_pulse(4);
      expect_status(8'h40, 8'h00, "after a ring reset in load", status);
      while (source.allowed > 0) begin
        @(posedge clk);
      end
      repeat (300) @(posedge clk);
      ring_reset_pulse(4);
      while (sink.received < 40) begin
        @(posedge clk);
      end
      ring_reset_pulse(4);
      job_end(result, 1'b0, 1'b1);

      // Reference for the snapshot sweep
      run_job("n1", reference);

      // Reset in each cycle of the snapshot handshakes around a job's end
      say("ring reset in each cycle of the snapshot handshakes");
      snapshot_dropped_seen = 0;
      for (int offset = 0; offset < 24; offset++) begin
        job_begin("n1", offset == 0);
        while (source.first_ready_cycle < 0) begin
          @(posedge clk);
        end
        repeat (offset) @(posedge ring_clk);
        ring_reset_pulse(4);
        job_wait_records();
        ring.idle(SNAPSHOT_LATENCY);
        read_status(status);
        snapshot_dropped_seen += status[STATUS_SNAPSHOT_DROPPED];
        if (status[6:0] != 7'b010_0000) begin
          fail($sformatf("ring reset %0d cycles into a job: STATUS %s after it", offset, status_text(status)));
        end
        read_counters(result);
        if (result.load_cycles != reference.load_cycles || result.sample_cycles != reference.sample_cycles
            || result.query_cycles != reference.query_cycles || result.iteration_max != reference.iteration_max) begin
          fail($sformatf("ring reset %0d cycles into a job: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", offset,
                         result.load_cycles, result.sample_cycles, result.query_cycles, result.iteration_max,
                         reference.load_cycles, reference.sample_cycles, reference.query_cycles,
                         reference.iteration_max));
        end
      end
      say($sformatf("snapshot sweep: snapshot_dropped seen after %0d of 24 resets", snapshot_dropped_seen));
      if (snapshot_dropped_seen == 0) begin
        fail("ring: STATUS bit 7 never set after a ring reset with the core sending snapshots");
      end

      // The next start command clears bit 7
      run_job("n1", result);

      // Reset in each cycle of the command handshake
      say("ring reset in each cycle of the command handshake");
      ring_handshake_sweep();

      // Start commands from edge B + 3 of a ring reset
      say("start commands right after a ring reset");
      for (int gap = 0; gap < 4; gap++) begin
        start_after_reset(1, gap);
      end
      run_job("small64", result);
    endtask

    // Reset the ring node at each flit of a start command and after it
    static task automatic ring_handshake_sweep();
      logic [7:0] flits [16];
      logic [7:0] status;
      int run;
      bit acted;
      job_result_t result;
      string outcomes;
      outcomes = "";
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      for (int flit = 4; flit <= 18; flit++) begin
        source.clear();
        sink.clear();
        push_case_beats("n1");
        push_case_records("n1");
        source.arm(1);
        sink.arm();
        ring.build_packet(flits, 8'h00, 8'h81, ADDRESS_CONTROL, 40'd1);
        @(negedge ring_clk);
        fork
          ring.send_run(flits, 8, run);
          begin
            repeat (flit + 1) @(negedge ring_clk);
            ring_reset_now(4);
          end
        join
        ring.wait_run(run);
        acted = ring.run_write_acted[run];
        ring.idle(flit % 8);
        read_status(status);
        ring.idle(24);
        outcomes = {outcomes, acted ? "R" : "-"};
        if (acted) begin
          job_wait_records();
        end else if (source.first_ready_cycle >= 0) begin
          fail($sformatf("ring reset at flit %0d of a start command: a job ran from a discarded write", flit));
        end
        source.clear();
        sink.clear();
        ring.idle(SNAPSHOT_LATENCY);
        expect_status(acted ? 8'h7F : 8'h5F, 8'h20, $sformatf("ring reset at flit %0d of a start command", flit),
                      status);
      end
      say($sformatf("ring reset from flit 4 of a start command on: %s", outcomes));
    endtask

    // Both resets

    static task automatic test_both_resets();
      job_result_t result;
      logic [7:0] status;
      set_watchdog(500000.0);
      sink.set_mode(SINK_LOW);

      // Let the random start state run, then reset both domains at the minimum length
      repeat (3) @(posedge ring_clk);
      sink.set_mode(SINK_ALWAYS);
      both_resets_pulse(4, 4);
      ring.idle(2 * SNAPSHOT_LATENCY);
      expect_status(8'h47, 8'h00, "both resets from a random start state", status);
      expect_counters_zero("both resets from a random start state");
      run_job("small64", result);

      // Both resets in load, sampling and query
      say("both resets in load, sampling and query");
      for (int point = 0; point < 3; point++) begin
        job_begin("n4095");
        repeat (200 + point * 1600 + random_below(400)) @(posedge clk);
        both_resets_pulse(4, 4);
        after_both_resets($sformatf("both resets in phase %0d", point + 1));
      end

      // Both released together
      job_begin("n4095");
      repeat (1000) @(posedge clk);
      both_resets_pulse(55, 4);
      after_both_resets("both resets released together");

      // Both resets in each cycle of the command handshake
      say("both resets in each cycle of the command handshake");
      both_handshake_sweep();

      // Start commands from edge B + 3 of the ring reset
      say("start commands right after both resets");
      for (int gap = 0; gap < 4; gap++) begin
        start_after_reset(2, gap);
      end
      run_job("small64", result);

      // Resets that act directly, then a job in functional mode
      say("resets with scan_mode high");
      scan_mode_resets();
      set_scan_mode(1'b0);
      say("scan_mode low again");
      power_on_reset();
      run_job("n1", result);
    endtask

    static task automatic after_both_resets(input string context_text);
      logic [7:0] status;
      source.clear();
      sink.clear();
      ring.idle(2 * SNAPSHOT_LATENCY);
      expect_status(8'h47, 8'h00, context_text, status);
      expect_counters_zero(context_text);
    endtask

    // Reset the core (kind 0), the ring (1) or both (2), start a one-point
    // job gap ring cycles after the resets end and read STATUS at once
    static task automatic start_after_reset(input int kind, input int gap);
      job_result_t result;
      logic [7:0] status;
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      case (kind)
        0: core_reset_pulse(4);
        1: ring_reset_pulse(4);
        default: both_resets_pulse(4, 4);
      endcase
      ring.idle(gap);
      job_begin("n1", 1'b0);
      read_status(status);
      job_end(result);
    endtask

    static task automatic both_handshake_sweep();
      realtime idle_time;
      logic [7:0] status;
      bit job_after;
      bit may_run;
      int run;
      int ran;
      string outcomes;
      job_result_t result;
      ran = 0;
      outcomes = "";
      read_case("n1");
      configure(job_points, job_centroids, job_first, job_radius);
      for (int offset = -40; offset <= 100; offset++) begin
        source.clear();
        sink.clear();
        push_case_beats("n1");
        push_case_records("n1");
        source.arm(1);
        sink.arm();
        @(negedge ring_clk);
        idle_time = $realtime + RING_PERIOD * 9.5;
        fork
          ring.write_register(ADDRESS_CONTROL, 40'd1, 8'h00, run);
          begin
            #(idle_time + offset * period_ns - $realtime - period_ns);
            both_resets_pulse(4, 4);
          end
        join
        ring.wait_run(run);
        ring.idle((offset + 40) % 12);
        read_status(status);
        ring.idle(24);

        // A request can still rise after the core's reset ends, when the
        // ring's write acts just before the ring's reset takes effect
        may_run = ring.run_write_acted[run] && idle_time + 2 * RING_PERIOD >= core_reset_b_time - 3 * period_ns;
        job_after = source.first_ready_cycle >= 0 && source.first_ready_time > core_reset_b_time;
        if (job_after) begin
          ran++;
          outcomes = {outcomes, "R"};
          job_wait_records();
          if (!may_run) begin
            fail($sformatf("both resets at offset %0d: a job ran after the resets", offset));
          end else begin
            say({$sformatf("both resets at offset %0d: core reset ended at %0.3f, start command acted at %0.3f, ",
                           offset, core_reset_b_time, idle_time),
                 $sformatf("ring reset edge A at %0.3f; the job ran", ring_reset_a_time)});
          end
        end else begin
          outcomes = {outcomes, "-"};
          expect_counters_zero($sformatf("both resets at offset %0d", offset));
        end
        source.clear();
        sink.clear();
        ring.idle(SNAPSHOT_LATENCY);
        read_status(status);
        if (status[STATUS_PENDING] || status[STATUS_BUSY] || status[2:1] != 0) begin
          fail($sformatf("both resets at offset %0d: STATUS %s", offset, status_text(status)));
        end
        if (status[STATUS_DROPPED]) begin
          run_job("n1", result);
        end
      end
      say($sformatf("both resets in the command handshake: %0d jobs ran after the resets", ran));
      say($sformatf("outcome by offset from -40 cycles: %s", outcomes));
    endtask

    // Resets with scan_mode high

    // Change scan_mode with both resets held long enough to flush the synchronizers
    static task automatic set_scan_mode(input bit value);
      @(negedge clk);
      set_core_reset(1'b0);
      set_ring_reset(1'b0);
      repeat (6) @(posedge ring_clk);
      @(negedge ring_clk);
      scan_mode_request = value;
      -> pins_requested;
      repeat (6) @(posedge ring_clk);
    endtask

    // Check that the first run after a ring reset started at edge B + 3
    static function automatic void check_start_after_b(input int run, input string context_text);
      realtime expected_time;
      expected_time = ring_reset_b_time + 3 * RING_PERIOD;
      if (ring.run_start_time[run] < expected_time - 0.01 || ring.run_start_time[run] > expected_time + 0.01) begin
        fail($sformatf("bench: %s: run started at %0.3f, edge B + 3 is %0.3f", context_text, ring.run_start_time[run],
                       expected_time));
      end
    endfunction

    // With scan_mode high, reset the ring node at one flit of a packet and
    // hold the reset past the packet's end. The node is cleared at the edge
    // that samples that flit and its output is masked from the pin's fall, so
    // the two flits before it never leave, and a read at the first edge that
    // the ring reset rules allow must be answered.
    static task automatic ring_reset_direct_at_flit(input int flit, input logic [7:0] route, input logic [39:0] data);
      logic [7:0] flits [16];
      int run;
      int read_run;
      longint flits_before;
      longint expected_seen;
      string context_text;
      context_text = $sformatf("scan_mode: ring reset at flit %0d of a packet with route 0x%02h", flit, route);
      ring.build_packet(flits, route, 8'h81, ADDRESS_RADIUS_SQ, data);
      @(negedge ring_clk);
      flits_before = ring_out_flits;
      fork
        ring.send_run(flits, 8, run);
        begin
          repeat (flit + 1) @(negedge ring_clk);
          ring_reset_now(12);
        end
      join

      // Flits sampled up to edge A - 3 leave, the rest are cut
      expected_seen = flit < 2 ? 0 : (flit > 9 ? 8 : flit - 2);
      if (ring_out_flits - flits_before != expected_seen) begin
        fail($sformatf("%s: %0d flits forwarded, expected %0d", context_text, ring_out_flits - flits_before,
                       expected_seen));
      end
      if (ring.run_write_acted[run]) begin
        fail($sformatf("bench: %s: write modelled as acted", context_text));
      end

      read_run = ring.driver_runs + 1;
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, context_text);
      check_start_after_b(read_run, context_text);
    endtask

    // Hold rst_n low for exactly edges rising edges of clk, and check in_ready
    // and out_valid after every one of them
    static task automatic core_reset_direct(input int edges, input string context_text, output bit ready_before,
                                            output bit valid_before);
      @(negedge clk);
      ready_before = in_ready;
      valid_before = out_valid;
      set_core_reset(1'b0);
      for (int index = 0; index < edges; index++) begin
        @(posedge clk);
        if (index == 0) begin
          core_reset_a_time = $realtime;
        end
        @(negedge clk);
        if (in_ready || out_valid) begin
          fail($sformatf("%s: in_ready %0d, out_valid %0d after edge A + %0d", context_text, in_ready, out_valid,
                         index));
        end
      end
      set_core_reset(1'b1);
      @(posedge clk);
      core_reset_b_time = $realtime;
    endtask

    static task automatic scan_mode_resets();
      job_result_t result;
      logic [7:0] flits [16];
      int run;
      bit ready_before;
      bit valid_before;
      string context_text;
      sink.set_mode(SINK_ALWAYS);
      set_scan_mode(1'b1);

      // Release the ring alone, and write and read a register from edge B + 3
      say("scan_mode: ring reset released with the core held");
      @(negedge ring_clk);
      set_ring_reset(1'b1);
      @(posedge ring_clk);
      ring_reset_b_time = $realtime;
      repeat (2) @(posedge ring_clk);
      run = ring.driver_runs + 1;
      ring.write_checked(ADDRESS_RADIUS_SQ, 40'h1_2345_6789);
      check_start_after_b(run, "scan_mode: write after the ring reset");
      shadow_radius = 34'h1_2345_6789;
      ring.expect_register(ADDRESS_RADIUS_SQ, shadow_radius, "scan_mode: read after the ring reset");

      // Packets for the next nodes, forwarded one cycle later
      ring.build_packet(flits, 8'h03, 8'h81, ADDRESS_RADIUS_SQ, 40'h0F0F);
      send_raw(flits, 8, run);
      ring.build_packet(flits, 8'h80, 8'h80, ADDRESS_RADIUS_SQ, 40'h0F0F);
      send_raw(flits, 8, run);

      // Ring resets at each flit of a packet for the next node, then of a write for this one
      say("scan_mode: ring reset at each flit of a packet");
      for (int flit = 0; flit <= 9; flit++) begin
        ring_reset_direct_at_flit(flit, 8'h01, 40'h1_0000_0000 | flit);
      end
      for (int flit = 0; flit <= 8; flit++) begin
        ring_reset_direct_at_flit(flit, 8'h00, 40'h2_0000_0000 | flit);
      end

      // Release the core, which must run a job
      say("scan_mode: core reset released");
      @(negedge clk);
      set_core_reset(1'b1);
      repeat (4) @(posedge clk);
      run_job("small64", result);

      // Core resets in load, with records held and with records streaming
      say("scan_mode: core reset in load");
      context_text = "scan_mode: core reset in load";
      job_begin("n4095");
      while (source.taken < 100) begin
        @(posedge clk);
      end
      source.offer_junk = 1'b1;
      core_reset_direct(4, context_text, ready_before, valid_before);
      if (!ready_before) begin
        fail($sformatf("bench: %s: in_ready was low before the reset", context_text));
      end
      after_core_reset(context_text);

      say("scan_mode: core reset with records in the FIFO");
      context_text = "scan_mode: core reset with records waiting";
      sink.set_mode(SINK_LOW);
      job_begin("small64");
      while (sink.stall_cycles < 20) begin
        @(posedge clk);
      end
      core_reset_direct(4, context_text, ready_before, valid_before);
      if (!valid_before) begin
        fail($sformatf("bench: %s: out_valid was low before the reset", context_text));
      end
      after_core_reset(context_text);

      say("scan_mode: core reset while records stream");
      job_begin("small64");
      while (sink.received < 45) begin
        @(posedge clk);
      end
      core_reset_direct(4, "scan_mode: core reset while records stream", ready_before, valid_before);
      after_core_reset("scan_mode: core reset while records stream");

      // A job after the direct resets
      run_job("small64", result);
    endtask

  endclass

endmodule
