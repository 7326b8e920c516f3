// Output stream sink and scoreboard
`timescale 1ns / 1ps

module fps_output_sink (
  input  logic clk,
  input  logic quiet,
  input  logic checking,
  input  longint cycle,
  input  logic out_valid,
  input  logic [127:0] out_data,
  output logic out_ready
);
  import fps_tb_pkg::*;

  // Records that may still arrive, in order
  logic [127:0] expected [$];

  // Ready pattern
  int mode = SINK_LOW;
  int ready_percent = 100;
  logic [63:0] pattern = '1;
  int pattern_length = 1;
  int after_valid_delay = 0;

  // Hold ready low until the first record of a job is offered
  bit low_until_valid = 1'b0;

  // Stalls of the script mode, by record count within the job
  int stall_after [int];

  // Observations of the current job
  int received = 0;
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;
  realtime last_record_time = 0;
  int stall_cycles = 0;
  int longest_wait = 0;
  int total_received = 0;
  longint group_start_cycles [$];
  bit ready_always = 1'b1;

  // Protocol state of the previous edge
  bit previous_valid = 1'b0;
  bit previous_transfer = 1'b0;
  bit seen_valid = 1'b0;
  int wait_count = 0;
  int hold_count = 0;
  longint pattern_cycle = 0;

  initial begin
    out_ready = 1'b0;
  end

  // Start a job: its records and its observations
  function automatic void arm();
    received = 0;
    first_record_cycle = -1;
    last_record_cycle = -1;
    stall_cycles = 0;
    longest_wait = 0;
    seen_valid = 1'b0;
    stall_after.delete();
    group_start_cycles.delete();
    ready_always = 1'b1;
  endfunction

  function automatic void push(logic [127:0] record);
    expected.push_back(record);
  endfunction

  function automatic void clear();
    expected.delete();
  endfunction

  function automatic void set_mode(int new_mode, int percent = 100);
    mode = new_mode;
    ready_percent = percent;
  endfunction

  function automatic void set_pattern(logic [63:0] bits, int length);
    mode = SINK_PATTERN;
    pattern = bits;
    pattern_length = length;
    pattern_cycle = 0;
  endfunction

  // Decide out_ready for the next edge
  always @(negedge clk) begin
    bit ready;
    ready = 1'b1;
    case (mode)
      SINK_ALWAYS: ready = 1'b1;
      SINK_RANDOM: ready = random_below(100) < ready_percent;
      SINK_PATTERN: begin
        ready = pattern[pattern_cycle % pattern_length];
        pattern_cycle = pattern_cycle + 1;
      end
      SINK_AFTER_VALID: begin
        // Raise ready only some cycles after out_valid was seen, and drop
        // it again after each transfer
        if (previous_valid && !previous_transfer) begin
          wait_count = wait_count + 1;
        end else begin
          wait_count = 0;
        end
        ready = previous_valid && !previous_transfer && wait_count > after_valid_delay;
      end
      SINK_LOW: ready = 1'b0;
      SINK_SCRIPT: begin
        if (hold_count > 0) begin
          hold_count = hold_count - 1;
          ready = 1'b0;
        end
      end
      default: ready = 1'b1;
    endcase
    if (low_until_valid && !seen_valid) begin
      ready = 1'b0;
    end
    out_ready <= ready;
  end

  // Check the stream and score every record
  always @(posedge clk) begin
    bit transfer;
    logic [127:0] wanted;
    transfer = out_valid && out_ready;
    if (checking) begin
      if (quiet && out_valid) begin
        fail("output: out_valid high while the core is in reset");
      end
      if (previous_valid && !previous_transfer && !out_valid && !quiet) begin
        fail("output: out_valid fell without a transfer");
      end
      if (out_valid) begin
        seen_valid = 1'b1;
      end
      if (out_valid && !out_ready) begin
        stall_cycles = stall_cycles + 1;
      end
      if (!out_ready) begin
        ready_always = 1'b0;
      end
      if (transfer && !quiet) begin
        if (expected.size() == 0) begin
          fail($sformatf("output: unexpected record %s", record_text(out_data)));
        end else begin
          wanted = expected.pop_front();
          if (out_data !== wanted) begin
            fail($sformatf("output: record %0d is %s", received, record_text(out_data)));
            fail($sformatf("output: record %0d should be %s", received, record_text(wanted)));
          end
        end
        if (first_record_cycle < 0) begin
          first_record_cycle = cycle;
        end
        last_record_cycle = cycle;
        last_record_time = $realtime;
        if (out_data[14:10] == 5'd0) begin
          group_start_cycles.push_back(cycle);
        end
        received = received + 1;
        total_received = total_received + 1;
        if (mode == SINK_SCRIPT && stall_after.exists(received)) begin
          hold_count = stall_after[received];
        end
      end
      previous_valid = out_valid && !quiet;
      previous_transfer = transfer;
    end else begin
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
    end
  end

endmodule
