// Ring node testbench

`timescale 1ns / 1ps

module fps_ring_node_tb;

  localparam int LANES = 16;

  // Run states of the reference
  localparam int BLOCKED = 0;
  localparam int IDLE_SEEN = 1;
  localparam int FORWARDING = 2;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_reset;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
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

  always #5 ring_clk = !ring_clk;

  initial begin
    #0.3;
    forever #0.3635 core_clk = !core_clk;
  end

  fps_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (1'b0),
    .reset      (ring_reset)
  );

  fps_ring_node #(
    .LANES (LANES)
  ) dut (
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

  int errors;
  int ring_cycle;

  task automatic report(string message);
    $display("fps_ring_node_tb: ERROR at ring cycle %0d: %s", ring_cycle, message);
    errors++;
  endtask

  // Ring stimulus, one entry a ring cycle, bit 8 is valid
  logic [8:0] stimulus [$];

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > 3000000) begin
      $fatal(1, "fps_ring_node_tb: FAIL, no progress after %0d ring cycles", ring_cycle);
    end
    if (stimulus.size() != 0) begin
      {ring_in_valid, ring_in_data} <= stimulus.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  end

  task automatic add_idle(int cycles);
    for (int index = 0; index < cycles; index++) begin
      stimulus.push_back({1'b0, 8'($urandom)});
    end
  endtask

  // Queue a run: route, header, address, five data flits, with an optional wrong length
  task automatic add_packet(logic [7:0] route, bit write, logic [7:0] address, logic [39:0] data, int run_length, logic [3:0] header_length);
    logic [7:0] flits [$];
    flits.push_back(route);
    flits.push_back({header_length, 3'($urandom), write});
    flits.push_back(address);
    for (int index = 0; index < 5; index++) begin
      flits.push_back(data[8 * index +: 8]);
    end
    while (flits.size() < run_length) begin
      flits.push_back(8'($urandom));
    end
    for (int index = 0; index < run_length; index++) begin
      stimulus.push_back({1'b1, flits[index]});
    end
  endtask

  task automatic add_write(logic [7:0] address, logic [39:0] data);
    add_packet(8'h00, 1'b1, address, data, 8, 4'd8);
    add_idle(1 + $urandom % 3);
  endtask

  task automatic add_read(logic [7:0] address);
    add_packet(8'h00, 1'b0, address, 40'($urandom), 8, 4'd8);
    add_idle(1 + $urandom % 3);
  endtask

  task automatic wait_stimulus();
    while (stimulus.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Reference model of the node, stepped at every ring edge
  logic        pin_previous;
  logic        pin_before_previous;
  logic        model_acknowledge_first;
  logic        model_acknowledge_seen;
  logic        model_snapshot_first;
  logic        model_snapshot_seen;
  int          model_state;
  logic        model_in_valid;
  logic [7:0]  model_in_data;
  logic [7:0]  model_flits [$];
  logic        expected_valid;
  logic [7:0]  expected_data;
  logic        model_request;
  logic        model_snapshot_acknowledge;
  logic        model_discard_check;
  logic        model_snapshot_dropped;
  logic [12:0] model_points;
  logic [10:0] model_centroids;
  logic [11:0] model_first;
  logic [33:0] model_radius_sq;
  logic [5:0]  model_status;
  logic [31:0] model_load_cycles;
  logic [31:0] model_sample_cycles;
  logic [31:0] model_query_cycles;
  logic [31:0] model_iteration_max;

  int          edges_seen;
  logic [69:0] config_previous;
  logic        static_window;

  // Coverage counts
  logic reset_previous;
  int   resets_at_flit [9];
  int writes_done;
  int writes_ignored;
  int starts_raised;
  int starts_ignored;
  int reads_substituted;
  int runs_discarded;
  int runs_blocked;
  int resets_in_run;
  int resets_in_command;
  int resets_in_snapshot;
  int snapshots_discarded;
  int snapshots_taken;
  int reads_during_pending;

  function automatic logic [39:0] model_register(logic [7:0] address, logic pending);
    case (address)
      8'h01: return 40'(model_points);
      8'h02: return 40'(model_centroids);
      8'h03: return 40'(model_first);
      8'h04: return 40'(model_radius_sq);
      8'h08: return 40'({model_snapshot_dropped, pending, model_status});
      8'h09: return 40'(model_load_cycles);
      8'h0A: return 40'(model_sample_cycles);
      8'h0B: return 40'(model_query_cycles);
      8'h0C: return 40'(model_iteration_max);
      8'h0D: return 40'(16'h0110);
      default: return 40'd0;
    endcase
  endfunction

  // Act on a finished run in the idle cycle after it
  task automatic finish_run(logic pending);
    logic        taken;
    logic [39:0] data;
    logic [7:0]  address;
    taken = !model_flits[0][7] && model_flits[0][6:0] == 7'd0;
    if (model_flits.size() != 8 || model_flits[1][7:4] != 4'd8) begin
      runs_discarded++;
      return;
    end
    if (!taken || !model_flits[1][0]) begin
      return;
    end
    address = model_flits[2];
    data = {model_flits[7], model_flits[6], model_flits[5], model_flits[4], model_flits[3]};
    if (pending) begin
      writes_ignored++;
      if (address == 8'h00 && data[0]) begin
        starts_ignored++;
      end
      return;
    end
    writes_done++;
    case (address)
      8'h00: begin
        if (data[0]) begin
          model_request = 1'b1;
          model_snapshot_dropped = 1'b0;
          starts_raised++;
        end
      end
      8'h01: model_points = data[12:0];
      8'h02: model_centroids = data[10:0];
      8'h03: model_first = data[11:0];
      8'h04: model_radius_sq = data[33:0];
      default: begin
      end
    endcase
  endtask

  always @(posedge ring_clk) begin
    logic       reset_now;
    logic       pending;
    logic       acknowledge_seen;
    logic       snapshot_seen;
    logic       start_pending;
    int         index;
    logic [7:0] flit;
    logic       taken;
    logic       read;
    logic [39:0] register_value;
    logic        compare_enabled;

    reset_now = !pin_before_previous;
    acknowledge_seen = model_acknowledge_seen;
    snapshot_seen = model_snapshot_seen;

    // Compare the outputs of the previous edge, once the first reset has reached the node
    compare_enabled = edges_seen >= 3;
    if (!compare_enabled) begin
      edges_seen++;
    end else if (reset_now) begin
      if (ring_out_valid) begin
        report("ring_out_valid high while the synchronized reset is active");
      end
    end else if (ring_out_valid !== expected_valid || (expected_valid && ring_out_data !== expected_data)) begin
      report($sformatf("ring out %0b %h, expected %0b %h", ring_out_valid, ring_out_data, expected_valid, expected_data));
    end
    if (compare_enabled && command_request !== model_request) begin
      report($sformatf("command_request %0b, expected %0b", command_request, model_request));
    end
    if (compare_enabled && snapshot_acknowledge !== model_snapshot_acknowledge) begin
      report($sformatf("snapshot_acknowledge %0b, expected %0b", snapshot_acknowledge, model_snapshot_acknowledge));
    end

    // Keep the configuration static while a command is in flight
    if (compare_enabled && static_window && {config_points, config_centroids, config_first, config_radius_sq} !== config_previous) begin
      report("configuration changed while a command was in flight");
    end
    static_window = command_request || acknowledge_seen;
    config_previous = {config_points, config_centroids, config_first, config_radius_sq};

    // Step the reference
    if (reset_now) begin
      if (!reset_previous) begin
        if (model_state == IDLE_SEEN && model_in_valid) begin
          resets_in_run++;
          resets_at_flit[0]++;
        end else if (model_state == FORWARDING && model_in_valid) begin
          resets_in_run++;
          resets_at_flit[model_flits.size() < 8 ? model_flits.size() : 8]++;
        end
        if (model_request) begin
          resets_in_command++;
        end
        if (model_snapshot_acknowledge || snapshot_seen) begin
          resets_in_snapshot++;
        end
      end
      expected_valid = 1'b0;
      model_state = BLOCKED;
      model_flits.delete();
      model_request = 1'b0;
      model_snapshot_acknowledge = 1'b0;
      model_discard_check = 1'b1;
      model_snapshot_dropped = 1'b0;
    end else begin
      pending = model_request || acknowledge_seen;
      start_pending = model_request;
      if (model_in_valid) begin
        if (model_state == IDLE_SEEN) begin
          model_state = FORWARDING;
          model_flits.delete();
        end
        if (model_state == FORWARDING) begin
          index = model_flits.size();
          flit = model_in_data;
          if (index == 0) begin
            if (!flit[7] && flit[6:0] == 7'd0) begin
              flit = 8'h80;
            end else if (!flit[7]) begin
              flit = flit - 8'd1;
            end
          end else if (index >= 3 && index <= 7) begin
            taken = !model_flits[0][7] && model_flits[0][6:0] == 7'd0;
            read = !model_flits[1][0];
            if (taken && read) begin
              register_value = model_register(model_flits[2], pending);
              flit = register_value[8 * (index - 3) +: 8];
              reads_substituted++;
              if (pending) begin
                reads_during_pending++;
              end
            end
          end
          model_flits.push_back(model_in_data);
          expected_valid = 1'b1;
          expected_data = flit;
        end else begin
          expected_valid = 1'b0;
          runs_blocked++;
        end
      end else begin
        expected_valid = 1'b0;
        if (model_state == FORWARDING) begin
          finish_run(pending);
        end
        model_state = IDLE_SEEN;
      end

      // Snapshot: discard after reset, take only in idle cycles
      if (model_discard_check) begin
        if (snapshot_seen) begin
          model_snapshot_acknowledge = 1'b1;
          model_snapshot_dropped = 1'b1;
          snapshots_discarded++;
        end
      end else if (snapshot_seen && !model_snapshot_acknowledge && !model_in_valid) begin
        model_snapshot_acknowledge = 1'b1;
        model_status = snapshot_status;
        model_load_cycles = snapshot_load_cycles;
        model_sample_cycles = snapshot_sample_cycles;
        model_query_cycles = snapshot_query_cycles;
        model_iteration_max = snapshot_iteration_max;
        snapshots_taken++;
      end else if (!snapshot_seen) begin
        model_snapshot_acknowledge = 1'b0;
      end
      model_discard_check = 1'b0;

      // Command request falls when the acknowledge is seen
      if (start_pending && acknowledge_seen) begin
        model_request = 1'b0;
      end
    end

    // Mirror the input port register, which reads as busy in reset
    model_in_valid = reset_now ? 1'b1 : ring_in_valid;
    model_in_data = ring_in_data;

    // Mirror the synchronizers
    reset_previous = reset_now;
    model_acknowledge_seen = model_acknowledge_first;
    model_acknowledge_first = command_acknowledge;
    model_snapshot_seen = model_snapshot_first;
    model_snapshot_first = snapshot_request;
    pin_before_previous = pin_previous;
    pin_previous = ring_rst_n;
  end

  // Core side model: acknowledges commands and offers snapshots with random delays
  logic        core_request_first;
  logic        core_request_seen;
  logic        core_acknowledge_first;
  logic        core_acknowledge_seen;
  int          command_wait;
  int          command_delay;
  int          snapshot_wait;
  int          snapshot_delay;
  int          core_captures;
  logic [12:0] captured_points;
  logic [10:0] captured_centroids;
  logic [11:0] captured_first;
  logic [33:0] captured_radius_sq;
  int          snapshots_offered;

  always @(posedge core_clk) begin
    core_request_first <= command_request;
    core_request_seen <= core_request_first;
    core_acknowledge_first <= snapshot_acknowledge;
    core_acknowledge_seen <= core_acknowledge_first;
  end

  always @(posedge core_clk) begin
    if (core_request_seen != command_acknowledge) begin
      command_wait++;
      if (command_wait > command_delay) begin
        command_wait = 0;
        command_delay = $urandom % 40;
        command_acknowledge <= core_request_seen;
        if (core_request_seen) begin
          core_captures++;
          captured_points = config_points;
          captured_centroids = config_centroids;
          captured_first = config_first;
          captured_radius_sq = config_radius_sq;
          if (writes_done >= 4 && (captured_points !== model_points || captured_centroids !== model_centroids || captured_first !== model_first || captured_radius_sq !== model_radius_sq)) begin
            report("configuration captured by the core differs from the written one");
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!snapshot_request && !core_acknowledge_seen) begin
      snapshot_wait++;
      if (snapshot_wait > snapshot_delay) begin
        snapshot_wait = 0;
        snapshot_delay = $urandom % 30;
        snapshot_request <= 1'b1;
        snapshot_status <= 6'($urandom);
        snapshot_load_cycles <= $urandom;
        snapshot_sample_cycles <= $urandom;
        snapshot_query_cycles <= $urandom;
        snapshot_iteration_max <= $urandom;
        snapshots_offered++;
      end
    end else if (snapshot_request && core_acknowledge_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  // Pull the reset pin low for a number of ring edges, off the clock edge
  task automatic pulse_reset(int edges);
    @(negedge ring_clk);
    #(1 + $urandom % 3);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(1 + $urandom % 3);
    ring_rst_n = 1'b1;
  endtask

  // Random traffic of every kind
  task automatic add_random_run();
    logic [7:0]  route;
    logic [7:0]  address;
    logic [39:0] data;
    int          choice;
    int          length;
    logic [3:0]  header_length;
    logic        write;
    choice = $urandom % 100;
    route = 8'(($urandom % 100 < 60) ? 0 : $urandom % 4);
    if ($urandom % 100 < 10) begin
      route[7] = 1'b1;
    end
    write = 1'($urandom % 2);
    case ($urandom % 12)
      0: address = 8'h00;
      1: address = 8'h01;
      2: address = 8'h02;
      3: address = 8'h03;
      4: address = 8'h04;
      5: address = 8'h08;
      6: address = 8'h09;
      7: address = 8'h0A;
      8: address = 8'h0B;
      9: address = 8'h0C;
      10: address = 8'h0D;
      default: address = 8'($urandom);
    endcase
    data = 40'({$urandom, $urandom});
    if (address == 8'h00 && ($urandom % 100) < 70) begin
      data[0] = 1'b1;
    end
    length = 8;
    header_length = 4'd8;
    if (choice < 10) begin
      length = 1 + $urandom % 12;
    end else if (choice < 15) begin
      header_length = 4'($urandom);
    end
    add_packet(route, write, address, data, length, header_length);
    if ($urandom % 100 < 3) begin
      add_packet(route, write, address, data, length, header_length);
    end
    add_idle(1 + (($urandom % 100 < 70) ? 0 : $urandom % 20));
  endtask

  initial begin
    int captures_before;
    errors = 0;
    ring_cycle = 0;
    command_acknowledge = 1'b0;
    snapshot_request = 1'b0;
    command_wait = 0;
    command_delay = 5;
    snapshot_wait = 0;
    snapshot_delay = 5;
    core_captures = 0;
    snapshots_offered = 0;
    model_state = BLOCKED;
    model_in_valid = 1'b1;
    model_in_data = 8'h00;
    edges_seen = 0;
    reset_previous = 1'b1;
    model_request = 1'b0;
    model_snapshot_acknowledge = 1'b0;
    model_discard_check = 1'b1;
    model_snapshot_dropped = 1'b0;
    expected_valid = 1'b0;
    static_window = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    pin_previous = 1'b0;
    pin_before_previous = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Program the configuration, read it back and read INFO
    add_write(8'h01, 40'd1000);
    add_write(8'h02, 40'd100);
    add_write(8'h03, 40'd7);
    add_write(8'h04, 40'h3_1234_5678);
    add_read(8'h01);
    add_read(8'h04);
    add_read(8'h0D);
    add_read(8'h08);
    wait_stimulus();
    if (model_points != 13'd1000 || writes_done != 4) begin
      report("configuration writes did not take effect");
    end

    // Forward packets for other nodes, with hop counts and taken bits
    add_packet(8'h05, 1'b1, 8'h01, 40'd5, 8, 4'd8);
    add_idle(1);
    add_packet(8'h80, 1'b1, 8'h01, 40'd5, 8, 4'd8);
    add_idle(1);
    add_packet(8'h85, 1'b0, 8'h09, 40'd5, 8, 4'd8);
    add_idle(2);
    wait_stimulus();
    if (model_points != 13'd1000) begin
      report("a packet for another node was taken");
    end

    // Start a command and write configuration while it is in flight
    command_delay = 1000;
    captures_before = core_captures;
    add_write(8'h00, 40'd1);
    add_write(8'h01, 40'd55);
    add_write(8'h00, 40'd1);
    add_read(8'h08);
    wait_stimulus();
    repeat (150) @(posedge ring_clk);
    if (core_captures != captures_before + 1 || model_points != 13'd1000) begin
      report($sformatf("command in flight: %0d captures, points %0d", core_captures - captures_before, model_points));
    end

    // Framing errors: short, long, wrong header length, merged runs
    add_packet(8'h00, 1'b1, 8'h01, 40'd11, 7, 4'd8);
    add_idle(1);
    add_packet(8'h00, 1'b1, 8'h01, 40'd12, 9, 4'd8);
    add_idle(1);
    add_packet(8'h00, 1'b1, 8'h01, 40'd13, 8, 4'd7);
    add_idle(1);
    add_packet(8'h00, 1'b1, 8'h01, 40'd14, 8, 4'd8);
    add_packet(8'h00, 1'b1, 8'h01, 40'd15, 8, 4'd8);
    add_idle(1);
    add_packet(8'h00, 1'b1, 8'h01, 40'd16, 24, 4'd8);
    add_idle(1);
    wait_stimulus();
    if (model_points != 13'd1000 || runs_discarded != 5) begin
      report($sformatf("framing errors: points %0d, %0d runs discarded", model_points, runs_discarded));
    end

    // Random traffic with random delays on the core side
    command_delay = 5;
    for (int index = 0; index < 20000; index++) begin
      add_random_run();
      while (stimulus.size() > 200) begin
        @(posedge ring_clk);
      end
    end
    wait_stimulus();
    $display("fps_ring_node_tb: random traffic done, %0d errors", errors);

    // Reset at every flit of a run and at random points of the handshakes
    for (int index = 0; index < 3000; index++) begin
      fork
        begin
          for (int run = 0; run < 6; run++) begin
            add_random_run();
          end
          wait_stimulus();
        end
        begin
          repeat ($urandom % 40) @(posedge ring_clk);
          pulse_reset(4 + $urandom % 4);
        end
      join
      if (index % 3 == 0) begin
        add_idle(1);
        add_read(8'h09);
        add_write(8'h00, 40'd1);
      end
    end
    wait_stimulus();
    $display("fps_ring_node_tb: reset trials done, %0d errors", errors);

    // A new command runs after all of that
    repeat (100) @(posedge ring_clk);
    begin
      captures_before = core_captures;
      add_write(8'h01, 40'd4096);
      add_write(8'h00, 40'd1);
      wait_stimulus();
      repeat (50) @(posedge ring_clk);
      if (core_captures != captures_before + 1 || captured_points != 13'd4096) begin
        report("final command did not reach the core");
      end
    end

    $display("fps_ring_node_tb: writes %0d, ignored %0d, starts %0d (ignored %0d), core captures %0d", writes_done, writes_ignored, starts_raised, starts_ignored, core_captures);
    $display("fps_ring_node_tb: reads substituted %0d (%0d while pending), runs discarded %0d, flits blocked after reset %0d", reads_substituted, reads_during_pending, runs_discarded, runs_blocked);
    $display("fps_ring_node_tb: resets in a run %0d, in a command %0d, in a snapshot %0d, snapshots taken %0d, discarded %0d of %0d offered", resets_in_run, resets_in_command, resets_in_snapshot, snapshots_taken, snapshots_discarded, snapshots_offered);
    $display("fps_ring_node_tb: resets at flit 0 to 8 of a run: %p", resets_at_flit);
    foreach (resets_at_flit[index]) begin
      if (resets_at_flit[index] == 0) begin
        report($sformatf("no reset at flit %0d of a run", index));
      end
    end
    if (resets_in_run == 0 || resets_in_command == 0 || resets_in_snapshot == 0 || snapshots_discarded == 0 || starts_ignored == 0 || reads_during_pending == 0) begin
      report("a reset or handshake case was not covered");
    end
    if (errors == 0) begin
      $display("fps_ring_node_tb: PASS");
    end else begin
      $fatal(1, "fps_ring_node_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
