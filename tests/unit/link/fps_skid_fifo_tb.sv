// Skid FIFO testbench

`timescale 1ns / 1ps

module fps_skid_fifo_tb;

  logic         clk = 1'b0;
  logic         core_reset;
  logic         record_valid;
  logic [127:0] record_data;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready;
  logic         stall;
  logic         fifo_empty;

  always #1 clk = !clk;

  fps_skid_fifo dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .record_valid (record_valid),
    .record_data  (record_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .stall        (stall),
    .fifo_empty   (fifo_empty)
  );

  // Source and sink settings
  int source_percent;
  int ready_percent;
  int sink_mode;

  // Reference state
  logic [127:0] sent [$];
  logic         source_valid;
  logic [127:0] source_data;
  int           occupancy;
  int           occupancy_before;
  int           deepest;
  int           depth_two_count;
  int           errors;
  int           cycle;
  int           transfers;
  int           written;
  logic         expected_stall;
  logic         previous_valid;
  logic [127:0] previous_data;
  logic         previous_send;
  int           sink_hold;

  task automatic report(string message);
    $display("fps_skid_fifo_tb: ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] random_record();
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    value[127:95] = '0;
    return value;
  endfunction

  // Emulate the frozen write side: the source only moves in cycles without stall
  assign record_valid = source_valid && !stall;
  assign record_data = source_data;

  always @(posedge clk) begin
    if (core_reset) begin
      source_valid <= 1'b0;
    end else if (!stall) begin
      source_valid <= ($urandom % 100) < source_percent;
      source_data <= random_record();
    end
  end

  // Drive ready: random, or raised only after valid is seen
  always @(posedge clk) begin
    case (sink_mode)
      0: out_ready <= ($urandom % 100) < ready_percent;
      1: begin
        if (out_valid && !out_ready) begin
          out_ready <= ($urandom % 100) < ready_percent;
        end else if (out_valid && out_ready) begin
          out_ready <= ($urandom % 100) < 70;
        end else begin
          out_ready <= 1'b0;
        end
      end
      default: begin
        if (sink_hold > 0) begin
          sink_hold--;
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'b1;
          if (($urandom % 100) < 10) begin
            sink_hold = 1 + $urandom % 40;
          end
        end
      end
    endcase
  end

  // Check order, occupancy, stall and valid against the reference
  always @(posedge clk) begin
    if (core_reset) begin
      sent.delete();
      occupancy = 0;
      previous_valid = 1'b0;
      previous_send = 1'b0;
      expected_stall = 1'b0;
      if (out_valid) begin
        report("out_valid high in reset");
      end
    end else begin
      occupancy_before = occupancy;
      if (stall !== expected_stall) begin
        report($sformatf("stall %0b, expected %0b", stall, expected_stall));
      end
      if (previous_valid && !previous_send && (!out_valid || out_data !== previous_data)) begin
        report("out_valid fell or data changed without a transfer");
      end
      if (fifo_empty != (occupancy == 0)) begin
        report($sformatf("fifo_empty %0b with %0d records", fifo_empty, occupancy));
      end
      if (out_valid != (occupancy != 0)) begin
        report($sformatf("out_valid %0b with %0d records", out_valid, occupancy));
      end
      if (out_valid && out_ready) begin
        if (sent.size() == 0) begin
          report("transfer with nothing written");
        end else begin
          if (out_data !== sent[0]) begin
            report($sformatf("record %0d: got %h expected %h", transfers, out_data, sent[0]));
          end
          void'(sent.pop_front());
        end
        transfers++;
        occupancy--;
      end
      if (record_valid) begin
        sent.push_back(record_data);
        occupancy++;
        written++;
      end
      if (occupancy > 2) begin
        report($sformatf("occupancy %0d", occupancy));
      end
      if (occupancy > deepest) begin
        deepest = occupancy;
      end
      if (occupancy == 2) begin
        depth_two_count++;
      end
      expected_stall = !out_ready && (occupancy_before != 0 || record_valid);
      previous_valid = out_valid;
      previous_data = out_data;
      previous_send = out_valid && out_ready;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > 2000000) begin
      $fatal(1, "fps_skid_fifo_tb: FAIL, no progress after %0d cycles", cycle);
    end
  end

  task automatic run_phase(string name, int mode, int source, int ready, int cycles);
    sink_mode = mode;
    source_percent = source;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
    source_percent = 0;
    sink_mode = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    if (sent.size() != 0) begin
      report($sformatf("%s: %0d records not delivered", name, sent.size()));
    end
    $display("fps_skid_fifo_tb: %s done, %0d written, %0d transferred, deepest %0d, %0d errors", name, written, transfers, deepest, errors);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    deepest = 0;
    depth_two_count = 0;
    transfers = 0;
    written = 0;
    sink_hold = 0;
    sink_mode = 0;
    source_percent = 0;
    ready_percent = 100;
    expected_stall = 1'b0;
    out_ready = 1'b0;
    core_reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;

    run_phase("always ready", 0, 100, 100, 2000);
    run_phase("random ready", 0, 80, 50, 20000);
    run_phase("sparse source", 0, 20, 30, 20000);
    run_phase("ready after valid", 1, 90, 60, 20000);
    run_phase("ready after valid, slow sink", 1, 100, 10, 20000);
    run_phase("long holds", 2, 100, 0, 20000);

    // Reset in mid-traffic, then check the first cycle after it
    for (int trial = 0; trial < 200; trial++) begin
      sink_mode = 0;
      source_percent = 90;
      ready_percent = 40;
      repeat (5 + $urandom % 30) @(posedge clk);
      @(negedge clk);
      core_reset = 1'b1;
      #0.1;
      if (out_valid) begin
        report("out_valid not low right after reset rises");
      end
      repeat (2 + $urandom % 3) @(posedge clk);
      @(negedge clk);
      core_reset = 1'b0;
      #0.1;
      if (out_valid || !fifo_empty || stall) begin
        report("not empty after reset");
      end
    end
    run_phase("after resets", 0, 80, 50, 5000);

    if (deepest != 2 || depth_two_count == 0) begin
      report($sformatf("deepest occupancy %0d not covered as 2", deepest));
    end
    if (errors == 0) begin
      $display("fps_skid_fifo_tb: PASS, %0d records, occupancy 2 reached %0d times", transfers, depth_two_count);
    end else begin
      $fatal(1, "fps_skid_fifo_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
