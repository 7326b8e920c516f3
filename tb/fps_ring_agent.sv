// Register ring driver and monitor
`timescale 1ns / 1ps

module fps_ring_agent (
  input  logic clk,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic rst_n,
  input  logic scan_mode,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import fps_tb_pkg::*;

  typedef struct {
    bit valid;
    bit capture;
    logic [7:0] data;
    int run;
    int position;
  } expectation_t;

  localparam expectation_t NOTHING = '{valid: 1'b0, capture: 1'b0, data: 8'h00, run: 0, position: 0};

  // Ring reset input sampled low at the last three edges, newest first
  logic [2:0] low_history = '0;
  bit started = 1'b0;

  // Expected ring_out at this edge and at the next
  expectation_t pipe [2] = '{NOTHING, NOTHING};

  // Input run state
  bit previous_valid = 1'b0;
  bit armed = 1'b0;
  bit run_ok = 1'b0;
  bit taken = 1'b0;
  int position = 0;
  int run_count = 0;
  int current_run = 0;
  logic [7:0] header = 8'h00;

  // Results of every run, by run number
  bit run_finished [int];
  bit run_write_acted [int];
  logic [39:0] run_read_data [int];
  int run_read_bytes [int];
  int run_forwarded [int];
  int run_length [int];
  realtime run_idle_time [int];
  realtime run_start_time [int];

  // STATUS bit 6 as the specification gives it: low, high from edge L + 2
  // of the last start until two edges after its outcome snapshot, or unknown
  // after a reset that met a command, until a STATUS read shows it low
  localparam int PENDING_LOW = 0;
  localparam int PENDING_HIGH = 1;
  localparam int PENDING_UNKNOWN = 2;
  localparam int PENDING_SET = 2;
  localparam int OUTCOME_EARLIEST = 8;
  localparam int PENDING_CLEAR = 2;

  // A start keeps the exact counts from 16 cycles after both resets have
  // ended, at edge B + 2, with one edge of margin for the core's reset
  localparam int RESET_SETTLE = 19;

  int ring_edge = 0;
  int pending_state = PENDING_UNKNOWN;
  int command_last = 0;
  int command_capture = -1;
  int settle_edge = 0;
  int reset_events = 0;
  bit command_sent = 1'b0;
  bit core_reset_seen = 1'b0;

  // Configuration registers as last written, where known
  longint config_value [int];

  // Decoded runs
  int run_start_edge [int];
  logic [7:0] run_address [int];
  logic [39:0] run_write_data [int];
  int run_pending [int];
  bit run_config_known [int];
  longint run_config_value [int];
  bit run_resync [int];
  int run_reset_events [int];
  int run_free_reason [int];
  bit run_low_known [int];
  logic [5:0] run_low_status [int];
  int run_top [int];

  // Command and snapshot handshakes as the specification gives them, in two
  // copies. Copy 0 sees a change of the other domain at the first edge after
  // it, and copy 1 misses a change less than SAMPLE_WINDOW before that edge,
  // as a synchronizer may. A bit on which they disagree is free.
  localparam int COPIES = 2;
  localparam realtime SAMPLE_WINDOW = 0.1;
  localparam int SETTLE_CYCLES = 63;

  // Reset synchronizers and the node's input register
  bit ring_stage [2] = '{1'b0, 1'b0};
  bit core_stage [2] = '{1'b0, 1'b0};
  bit input_valid = 1'b1;
  bit random_start = 1'b0;
  bit model_started = 1'b0;

  // Ring side of each copy
  bit request [COPIES];
  bit acknowledge_first [COPIES];
  bit acknowledge_seen [COPIES];
  bit snapshot_first [COPIES];
  bit snapshot_seen [COPIES];
  bit snapshot_acknowledge [COPIES];
  bit discard_check [COPIES];
  bit snapshot_dropped [COPIES];
  bit held_known [COPIES];
  logic [5:0] held_status [COPIES];
  bit start_go [COPIES];
  bit start_due = 1'b0;

  // Core side of each copy
  bit request_first [COPIES];
  bit request_seen [COPIES];
  bit drop_check [COPIES];
  bit acknowledge [COPIES];
  bit checking [COPIES];
  bit deciding [COPIES];
  bit outcome_first [COPIES];
  bit outcome_second [COPIES];
  bit report_waiting [COPIES];
  bit report_sent [COPIES];
  int settle_count [COPIES];
  bit snapshot_request [COPIES];
  bit snapshot_ack_first [COPIES];
  bit snapshot_ack_seen [COPIES];
  bit core_status_known [COPIES];
  logic [5:0] core_status [COPIES];
  bit snapshot_known [COPIES];
  logic [5:0] snapshot_status [COPIES];

  // Last change of each signal that crosses, for the late copy
  bit request_before [COPIES];
  realtime request_changed [COPIES];
  bit snapshot_acknowledge_before [COPIES];
  realtime snapshot_acknowledge_changed [COPIES];
  bit acknowledge_before [COPIES];
  realtime acknowledge_changed [COPIES];
  bit snapshot_request_before [COPIES];
  realtime snapshot_request_changed [COPIES];

  // Counts of reads judged exactly at the ports
  int status_reads = 0;
  int status_judged = 0;
  int status_free_synchronizer = 0;
  int status_free_start = 0;
  int status_low_judged = 0;
  int status_top_judged = 0;
  int register_reads = 0;
  int register_judged = 0;
  int writes_ignored = 0;
  int writes_unknown = 0;

  // Counts for the report
  int truncated_runs = 0;
  int forwarded_flits = 0;
  int driver_runs = 0;
  bit sending = 1'b0;

  // Flit that the driver asks for
  logic valid_request = 1'b0;
  logic [7:0] data_request = 8'h00;
  event flit_requested;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // Apply the requested flit. The driver's methods write only the request,
  // because the simulator does not wake logic on a class method's write to a
  // module variable, and the node would then sample a stale input.
  always @(flit_requested) begin
    ring_in_valid = valid_request;
    ring_in_data = data_request;
  end

  // Catch a core reset pulse that falls between two ring_clk edges
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  // Value of a signal of the other domain as a synchronizer sees it now
  function automatic bit sampled(int copy, bit value, bit earlier, realtime changed);
    realtime window;
    window = copy == 0 ? 0.0 : SAMPLE_WINDOW;
    if ($realtime - changed <= window) begin
      return earlier;
    end
    return value;
  endfunction

  // Start every copy idle, or after power-up with both pins high, with copy 0
  // holding the request and bit 7 that a random start state may hold
  function automatic void model_start(bit unknown);
    random_start = unknown;
    ring_stage = '{unknown, unknown};
    core_stage = '{unknown, unknown};
    for (int copy = 0; copy < COPIES; copy++) begin
      request[copy] = unknown && copy == 0;
      acknowledge_first[copy] = 1'b0;
      acknowledge_seen[copy] = 1'b0;
      snapshot_first[copy] = 1'b0;
      snapshot_seen[copy] = 1'b0;
      snapshot_acknowledge[copy] = 1'b0;
      discard_check[copy] = 1'b0;
      snapshot_dropped[copy] = request[copy];
      held_known[copy] = 1'b0;
      held_status[copy] = '0;
      start_go[copy] = 1'b0;
      request_first[copy] = request[copy];
      request_seen[copy] = request[copy];
      drop_check[copy] = 1'b0;
      acknowledge[copy] = 1'b0;
      checking[copy] = 1'b0;
      deciding[copy] = 1'b0;
      outcome_first[copy] = 1'b0;
      outcome_second[copy] = 1'b0;
      report_waiting[copy] = 1'b0;
      report_sent[copy] = 1'b0;
      settle_count[copy] = 0;
      snapshot_request[copy] = 1'b0;
      snapshot_ack_first[copy] = 1'b0;
      snapshot_ack_seen[copy] = 1'b0;
      core_status_known[copy] = 1'b0;
      core_status[copy] = '0;
      snapshot_known[copy] = 1'b0;
      snapshot_status[copy] = '0;
      request_before[copy] = request[copy];
      request_changed[copy] = 0.0;
      snapshot_acknowledge_before[copy] = 1'b0;
      snapshot_acknowledge_changed[copy] = 0.0;
      acknowledge_before[copy] = 1'b0;
      acknowledge_changed[copy] = 0.0;
      snapshot_request_before[copy] = 1'b0;
      snapshot_request_changed[copy] = 0.0;
    end
    model_started = 1'b1;
  endfunction

  // Bit 6 of one copy
  function automatic bit copy_pending(int copy);
    return request[copy] || acknowledge_seen[copy];
  endfunction

  // Step the ring side of the handshakes at a ring_clk edge
  function automatic void ring_model_edge();
    bit in_reset;
    bit capture;
    bit start;
    bit acknowledge_sample;
    bit snapshot_sample;
    bit next_request;
    bit next_snapshot_acknowledge;
    in_reset = scan_mode ? !ring_rst_n : !ring_stage[1];
    for (int copy = 0; copy < COPIES; copy++) begin
      acknowledge_sample = sampled(copy, acknowledge[copy], acknowledge_before[copy], acknowledge_changed[copy]);
      snapshot_sample = sampled(copy, snapshot_request[copy], snapshot_request_before[copy],
                                snapshot_request_changed[copy]);
      capture = !in_reset && !discard_check[copy] && snapshot_seen[copy] && !snapshot_acknowledge[copy]
                && !input_valid;
      start = !in_reset && start_due && start_go[copy];

      // Request, withdrawn by the reset and cleared once the acknowledge is seen
      next_request = request[copy];
      if (in_reset) begin
        next_request = 1'b0;
      end else if (start) begin
        next_request = 1'b1;
      end else if (acknowledge_seen[copy]) begin
        next_request = 1'b0;
      end

      // Snapshot acknowledge, with a request left from before a reset discarded
      next_snapshot_acknowledge = snapshot_acknowledge[copy];
      if (in_reset) begin
        next_snapshot_acknowledge = 1'b0;
      end else if ((discard_check[copy] && snapshot_seen[copy]) || capture) begin
        next_snapshot_acknowledge = 1'b1;
      end else if (!snapshot_seen[copy]) begin
        next_snapshot_acknowledge = 1'b0;
      end

      if (in_reset) begin
        snapshot_dropped[copy] = 1'b0;
      end else if (discard_check[copy] && snapshot_seen[copy]) begin
        snapshot_dropped[copy] = 1'b1;
      end else if (start) begin
        snapshot_dropped[copy] = 1'b0;
      end
      if (capture) begin
        held_known[copy] = snapshot_known[copy];
        held_status[copy] = snapshot_status[copy];
      end
      discard_check[copy] = in_reset;

      if (next_request != request[copy]) begin
        request_before[copy] = request[copy];
        request_changed[copy] = $realtime;
        request[copy] = next_request;
      end
      if (next_snapshot_acknowledge != snapshot_acknowledge[copy]) begin
        snapshot_acknowledge_before[copy] = snapshot_acknowledge[copy];
        snapshot_acknowledge_changed[copy] = $realtime;
        snapshot_acknowledge[copy] = next_snapshot_acknowledge;
      end
      acknowledge_seen[copy] = acknowledge_first[copy];
      acknowledge_first[copy] = acknowledge_sample;
      snapshot_seen[copy] = snapshot_first[copy];
      snapshot_first[copy] = snapshot_sample;
    end
    start_due = 1'b0;
    input_valid = in_reset ? 1'b1 : ring_in_valid;
    ring_stage[1] = ring_stage[0];
    ring_stage[0] = ring_rst_n;
  endfunction

  // Step the core side of the handshakes at a clk edge
  function automatic void core_model_edge();
    bit in_reset;
    bit request_sample;
    bit acknowledge_sample;
    bit drop;
    bit capture;
    bit enabled;
    bit start_snapshot;
    bit finish_snapshot;
    bit release_command;
    bit next_acknowledge;
    bit next_snapshot_request;
    in_reset = scan_mode ? !rst_n : !core_stage[1];
    for (int copy = 0; copy < COPIES; copy++) begin
      request_sample = sampled(copy, request[copy], request_before[copy], request_changed[copy]);
      acknowledge_sample = sampled(copy, snapshot_acknowledge[copy], snapshot_acknowledge_before[copy],
                                   snapshot_acknowledge_changed[copy]);
      drop = drop_check[copy] && request_seen[copy];
      capture = !drop_check[copy] && request_seen[copy] && !acknowledge[copy];
      enabled = settle_count[copy] == SETTLE_CYCLES;
      start_snapshot = enabled && !snapshot_request[copy] && !snapshot_ack_seen[copy];
      finish_snapshot = snapshot_request[copy] && snapshot_ack_seen[copy];
      release_command = !request_seen[copy] && !checking[copy] && !deciding[copy] && !outcome_first[copy]
                        && !outcome_second[copy] && !report_waiting[copy] && !report_sent[copy];
      if (in_reset) begin
        next_acknowledge = 1'b0;
        next_snapshot_request = 1'b0;
        drop_check[copy] = 1'b1;
        checking[copy] = 1'b0;
        deciding[copy] = 1'b0;
        outcome_first[copy] = 1'b0;
        outcome_second[copy] = 1'b0;
        report_waiting[copy] = 1'b0;
        report_sent[copy] = 1'b0;
        settle_count[copy] = 0;
        core_status_known[copy] = 1'b1;
        core_status[copy] = '0;
      end else begin
        next_acknowledge = acknowledge[copy];
        if (drop || capture) begin
          next_acknowledge = 1'b1;
        end else if (release_command) begin
          next_acknowledge = 1'b0;
        end
        next_snapshot_request = snapshot_request[copy];
        if (start_snapshot) begin
          next_snapshot_request = 1'b1;
        end else if (finish_snapshot) begin
          next_snapshot_request = 1'b0;
        end
        if (start_snapshot) begin
          snapshot_known[copy] = core_status_known[copy];
          snapshot_status[copy] = core_status[copy];
        end
        if (start_snapshot && report_waiting[copy]) begin
          report_sent[copy] = 1'b1;
        end else if (finish_snapshot) begin
          report_sent[copy] = 1'b0;
        end
        if (outcome_second[copy]) begin
          report_waiting[copy] = 1'b1;
        end else if (start_snapshot) begin
          report_waiting[copy] = 1'b0;
        end
        outcome_second[copy] = outcome_first[copy];
        outcome_first[copy] = deciding[copy] || drop;
        deciding[copy] = checking[copy];
        checking[copy] = capture;
        drop_check[copy] = 1'b0;
        if (!enabled) begin
          settle_count[copy] = settle_count[copy] + 1;
        end

        // A dropped command sets bit 4, and a decided one leaves bits 5:0 to the job
        if (drop) begin
          core_status[copy][4] = 1'b1;
        end
        if (capture) begin
          core_status_known[copy] = 1'b0;
        end
      end
      if (next_acknowledge != acknowledge[copy]) begin
        acknowledge_before[copy] = acknowledge[copy];
        acknowledge_changed[copy] = $realtime;
        acknowledge[copy] = next_acknowledge;
      end
      if (next_snapshot_request != snapshot_request[copy]) begin
        snapshot_request_before[copy] = snapshot_request[copy];
        snapshot_request_changed[copy] = $realtime;
        snapshot_request[copy] = next_snapshot_request;
      end
      request_seen[copy] = request_first[copy];
      request_first[copy] = request_sample;
      snapshot_ack_seen[copy] = snapshot_ack_first[copy];
      snapshot_ack_first[copy] = acknowledge_sample;
    end
    core_stage[1] = core_stage[0];
    core_stage[0] = rst_n;
  endfunction

  // Once the copies agree after a random start, only a synchronizer can part them
  function automatic void model_settle();
    if (random_start && request[0] == request[1] && acknowledge[0] == acknowledge[1]
        && request_seen[0] == request_seen[1] && acknowledge_seen[0] == acknowledge_seen[1]
        && report_waiting[0] == report_waiting[1] && report_sent[0] == report_sent[1]
        && outcome_first[0] == outcome_first[1] && outcome_second[0] == outcome_second[1]
        && core_status_known[0] && core_status_known[1] && core_status[0] == core_status[1]) begin
      random_start = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (model_started) begin
      core_model_edge();
    end
  end

  // Bit 6 after edge ring_edge: 0, 1, or -1 where the copies disagree
  function automatic int pending_now();
    if (copy_pending(0) != copy_pending(1)) begin
      return -1;
    end
    return int'(copy_pending(0));
  endfunction

  // Bit 6 after edge ring_edge by the command table alone: 0, 1, or -1 where it gives none
  function automatic int table_pending();
    if (pending_state == PENDING_UNKNOWN) begin
      return -1;
    end
    if (pending_state == PENDING_LOW || ring_edge < command_last + PENDING_SET) begin
      return 0;
    end
    return 1;
  endfunction

  // Judge a complete read against the registers that the ports determine
  function automatic void judge_read(int run);
    logic [39:0] data;
    logic [7:0] address;
    data = run_read_data[run];
    address = run_address[run];
    register_reads = register_reads + 1;
    if (address == ADDRESS_STATUS) begin
      status_reads = status_reads + 1;
      if (run_pending[run] >= 0) begin
        status_judged = status_judged + 1;
        if (data[STATUS_PENDING] != run_pending[run][0]) begin
          fail($sformatf("ring: STATUS read of run %0d shows bit 6 %0d, the command handshake gives %0d (STATUS %s)",
                         run, data[STATUS_PENDING], run_pending[run], status_text(data[7:0])));
        end
      end else if (run_free_reason[run] == 1) begin
        status_free_start = status_free_start + 1;
      end else begin
        status_free_synchronizer = status_free_synchronizer + 1;
      end
      if (run_low_known[run]) begin
        status_low_judged = status_low_judged + 1;
        if (data[5:0] != run_low_status[run]) begin
          fail($sformatf("ring: STATUS read of run %0d shows bits 5:0 0x%02h, the last snapshot gives 0x%02h (STATUS %s)",
                         run, data[5:0], run_low_status[run], status_text(data[7:0])));
        end
      end
      if (run_top[run] >= 0) begin
        status_top_judged = status_top_judged + 1;
        if (data[STATUS_SNAPSHOT_DROPPED] != run_top[run][0]) begin
          fail($sformatf("ring: STATUS read of run %0d shows bit 7 %0d, the snapshot handshake gives %0d (STATUS %s)",
                         run, data[STATUS_SNAPSHOT_DROPPED], run_top[run], status_text(data[7:0])));
        end
      end
      if (run_resync[run] && !data[STATUS_PENDING] && reset_events == run_reset_events[run]
          && pending_state == PENDING_UNKNOWN) begin
        // Bit 6 rises only after a start, and every earlier start has had
        // its edge L + 2 before this read's flit 3
        pending_state = PENDING_LOW;
      end
    end else if (run_config_known[run]) begin
      register_judged = register_judged + 1;
      if (longint'(data) != run_config_value[run]) begin
        fail($sformatf("ring: read of run %0d returned 0x%010h from register 0x%02h, last written 0x%0h", run, data,
                       address, run_config_value[run]));
      end
    end else if (address == ADDRESS_INFO || register_width(address) == 0 || address == ADDRESS_CONTROL) begin
      register_judged = register_judged + 1;
      if (data != (address == ADDRESS_INFO ? 40'(INFO_VALUE) : 40'd0)) begin
        fail($sformatf("ring: read of run %0d returned 0x%010h from register 0x%02h", run, data, address));
      end
    end
  endfunction

  // Follow a start or configuration write that reached the node whole
  function automatic void decode_write(int run);
    logic [7:0] address;
    logic [39:0] data;
    int pending;
    int model_pending;
    address = run_address[run];
    data = run_write_data[run];
    pending = pending_now();
    model_pending = pending;
    if (pending == 1) begin
      writes_ignored = writes_ignored + 1;
    end else if (pending < 0) begin
      writes_unknown = writes_unknown + 1;
    end
    if (address == ADDRESS_CONTROL && data[0]) begin
      start_due = 1'b1;
      for (int copy = 0; copy < COPIES; copy++) begin
        start_go[copy] = !copy_pending(copy);
      end
    end
    pending = table_pending();
    if (address == ADDRESS_CONTROL && data[0]) begin
      command_sent = 1'b1;
      if (pending == 0 && run_start_edge[run] >= settle_edge) begin
        pending_state = PENDING_HIGH;
        command_last = ring_edge - 1;
        command_capture = -1;
      end else if (pending != 1) begin
        pending_state = PENDING_UNKNOWN;
      end
    end
    if (address >= ADDRESS_POINT_COUNT && address <= ADDRESS_RADIUS_SQ) begin
      if (model_pending == 0) begin
        config_value[address] = longint'(data) & width_mask(register_width(address));
      end else if (model_pending < 0) begin
        config_value.delete(address);
      end
    end
  endfunction

  function automatic logic [7:0] forward_flit(int index, logic [7:0] flit);
    if (index == 0) begin
      if (flit[7]) begin
        return flit;
      end
      if (flit[6:0] == 7'd0) begin
        return 8'h80;
      end
      return flit - 8'd1;
    end
    return flit;
  endfunction

  // Check ring_out and model the node, once a ring_clk edge
  always @(posedge ring_clk) begin
    bit now_low;
    bit counts;
    bit quiet;
    expectation_t expected;
    expectation_t next;

    now_low = !ring_rst_n;
    if (low_history[1]) begin
      started = 1'b1;
    end

    // Step the handshake model, from an unknown state if both pins start high
    if (!model_started) begin
      model_start(ring_rst_n && rst_n);
    end
    ring_model_edge();
    model_settle();

    // Follow bit 6 through resets and the outcome snapshot
    ring_edge = ring_edge + 1;
    if (pending_state == PENDING_HIGH && command_capture >= 0 && ring_edge >= command_capture + PENDING_CLEAR) begin
      pending_state = PENDING_LOW;
    end
    if (now_low || !rst_n || core_reset_seen) begin
      settle_edge = ring_edge + RESET_SETTLE;
      reset_events = reset_events + 1;
      if (pending_state == PENDING_HIGH) begin
        pending_state = PENDING_UNKNOWN;
      end

      // Both resets together leave no handshake waiting when no command was ever sent
      if (now_low && !rst_n && !command_sent) begin
        pending_state = PENDING_LOW;
      end
    end
    core_reset_seen = 1'b0;
    if (pending_state == PENDING_HIGH && command_capture < 0 && ring_edge >= command_last + OUTCOME_EARLIEST
        && !previous_valid) begin
      command_capture = ring_edge;
    end

    // A flit sampled at this edge leaves at the next edge and is seen at the
    // one after, so it needs the input, the node logic and the output mask out
    // of reset at this edge, the last one and the one before.
    counts = started && !low_history[1] && !low_history[0] && !now_low;
    quiet = low_history[1] || low_history[2];

    // With scan_mode high the pin masks the output while it is low and clears
    // the node at every edge at which it is low
    if (scan_mode) begin
      quiet = now_low || low_history[0];
    end

    // With scan_mode high the output is masked while the pin is low, so the
    // flit due at this edge never leaves
    expected = pipe[0];
    if (scan_mode && now_low && expected.valid) begin
      run_forwarded[expected.run] = run_forwarded[expected.run] - 1;
      forwarded_flits = forwarded_flits - 1;
      expected = NOTHING;
    end

    // Check the forwarded stream
    if (started) begin
      if (quiet && ring_out_valid) begin
        fail("ring: ring_out_valid high while the ring node is in reset");
      end else if (expected.valid) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring: flit %0d of run %0d was not forwarded", expected.position, expected.run));
        end else if (expected.capture) begin
          run_read_data[expected.run] = run_read_data[expected.run]
                                      | (40'(ring_out_data) << (8 * (expected.position - 3)));
          run_read_bytes[expected.run] = run_read_bytes[expected.run] + 1;
          if (run_read_bytes[expected.run] == 5) begin
            judge_read(expected.run);
          end
        end else if (ring_out_data !== expected.data) begin
          fail($sformatf("ring: flit %0d of run %0d forwarded as 0x%02h, expected 0x%02h",
                         expected.position, expected.run, ring_out_data, expected.data));
        end
      end else if (ring_out_valid) begin
        fail($sformatf("ring: unexpected flit 0x%02h on ring_out", ring_out_data));
      end
    end
    pipe[0] = pipe[1];
    next = NOTHING;

    // With scan_mode high the flit sampled at the last edge never leaves
    if (scan_mode && now_low && pipe[0].valid) begin
      run_forwarded[pipe[0].run] = run_forwarded[pipe[0].run] - 1;
      forwarded_flits = forwarded_flits - 1;
      pipe[0] = NOTHING;
    end

    // Follow the input runs
    if (!started) begin
      armed = 1'b0;
      run_ok = 1'b0;
    end else if (ring_in_valid) begin
      if (!previous_valid) begin
        run_count = run_count + 1;
        current_run = run_count;
        position = 0;
        run_ok = armed;
        taken = 1'b0;
        header = 8'h00;
        run_read_data[current_run] = '0;
        run_read_bytes[current_run] = 0;
        run_forwarded[current_run] = 0;
        run_length[current_run] = 0;
        run_write_acted[current_run] = 1'b0;
        run_start_time[current_run] = $realtime;
        run_start_edge[current_run] = ring_edge;
        run_address[current_run] = 8'h00;
        run_write_data[current_run] = '0;
        run_pending[current_run] = -1;
        run_config_known[current_run] = 1'b0;
        run_resync[current_run] = 1'b0;
      end else begin
        position = position + 1;
      end
      if (!counts) begin
        run_ok = 1'b0;
        armed = 1'b0;
      end
      if (position == 0) begin
        taken = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
      end
      if (position == 1) begin
        header = ring_in_data;
      end
      if (position == 2) begin
        run_address[current_run] = ring_in_data;
      end
      if (position >= 3 && position <= 7) begin
        run_write_data[current_run] = run_write_data[current_run] | (40'(ring_in_data) << (8 * (position - 3)));
      end

      // Note what a read must show, as it stands at the edge of flit 3
      if (position == 3 && taken && !header[0]) begin
        run_pending[current_run] = run_address[current_run] == ADDRESS_STATUS ? pending_now() : -1;
        run_free_reason[current_run] = random_start ? 1 : 0;
        run_low_known[current_run] = held_known[0] && held_known[1] && held_status[0] == held_status[1];
        run_low_status[current_run] = held_status[0];
        run_top[current_run] = snapshot_dropped[0] == snapshot_dropped[1] ? int'(snapshot_dropped[0]) : -1;
        if (run_address[current_run] == ADDRESS_STATUS && run_pending[current_run] >= 0 && table_pending() >= 0
            && table_pending() != run_pending[current_run]) begin
          fail($sformatf("ring: STATUS read of run %0d: the handshake model gives bit 6 %0d, the command table %0d",
                         current_run, run_pending[current_run], table_pending()));
        end
        run_resync[current_run] = ring_edge >= settle_edge;
        run_reset_events[current_run] = reset_events;
        run_config_known[current_run] = config_value.exists(run_address[current_run]);
        if (run_config_known[current_run]) begin
          run_config_value[current_run] = config_value[run_address[current_run]];
        end
      end
      run_length[current_run] = position + 1;
      if (run_ok) begin
        next.valid = 1'b1;
        next.capture = taken && !header[0] && position >= 3 && position <= 7;
        next.data = forward_flit(position, ring_in_data);
        next.run = current_run;
        next.position = position;
        run_forwarded[current_run] = run_forwarded[current_run] + 1;
        forwarded_flits = forwarded_flits + 1;
      end
    end else begin
      if (previous_valid && current_run > 0) begin
        run_idle_time[current_run] = $realtime;
        // With scan_mode high a reset at the idle edge cuts the last flit
        run_write_acted[current_run] = run_ok && !(scan_mode && now_low) && taken && header[0]
                                     && header[7:4] == 4'd8 && position == 7;
        if (run_write_acted[current_run]) begin
          decode_write(current_run);
        end
        if (run_forwarded[current_run] > 0 && run_forwarded[current_run] < run_length[current_run]) begin
          truncated_runs = truncated_runs + 1;
          if (run_forwarded[current_run] == 8) begin
            fail($sformatf("ring: run %0d was cut to eight flits, a whole packet for the next node", current_run));
          end
        end
        run_finished[current_run] = 1'b1;
      end
      armed = counts;
    end
    pipe[1] = next;
    previous_valid = ring_in_valid;
    low_history = {low_history[1:0], now_low};
  end

  // Register access, compiled as methods rather than inlined at every call
  class access;

    // Send one run of flits, then leave the ring idle for at least one cycle
    static task automatic send_run(input logic [7:0] flits [16], input int count, output int run);
      wait (!sending);
      sending = 1'b1;
      @(negedge ring_clk);
      driver_runs = driver_runs + 1;
      run = driver_runs;
      for (int index = 0; index < count; index++) begin
        valid_request = 1'b1;
        data_request = flits[index];
        -> flit_requested;
        @(negedge ring_clk);
      end
      valid_request = 1'b0;
      data_request = random_next();
      -> flit_requested;
      sending = 1'b0;
    endtask

    // Send a run after exactly gap idle cycles, called as the last run's send returns
    static task automatic send_after(input logic [7:0] flits [16], input int count, input int gap, output int run);
      repeat (gap - 1) @(negedge ring_clk);
      send_run(flits, count, run);
    endtask

    // Wait until the monitor has seen the whole run leave the node
    static task automatic wait_run(input int run);
      int guard;
      guard = 0;
      while (!run_finished.exists(run)) begin
        @(posedge ring_clk);
        guard = guard + 1;
        if (guard > 1000) begin
          fail($sformatf("ring: run %0d never ended", run));
          return;
        end
      end
      repeat (3) @(posedge ring_clk);
      if (run_count != driver_runs) begin
        fail($sformatf("ring: the monitor counted %0d runs, the driver sent %0d", run_count, driver_runs));
      end
    endtask

    static function automatic void build_packet(output logic [7:0] flits [16], input logic [7:0] route,
                                         input logic [7:0] header_flit, input logic [7:0] address_flit,
                                         input logic [39:0] data);
      for (int index = 0; index < 16; index++) begin
        flits[index] = random_next();
      end
      flits[0] = route;
      flits[1] = header_flit;
      flits[2] = address_flit;
      for (int index = 0; index < 5; index++) begin
        flits[3 + index] = data[8 * index +: 8];
      end
    endfunction

    // Write a register through a packet of the given route
    static task automatic write_register(input logic [7:0] address_flit, input logic [39:0] data,
                                  input logic [7:0] route, output int run);
      logic [7:0] flits [16];
      build_packet(flits, route, 8'h81, address_flit, data);
      send_run(flits, 8, run);
    endtask

    // Write, wait for the run to leave and check that it acted
    static task automatic write_checked(input logic [7:0] address_flit, input logic [39:0] data);
      int run;
      write_register(address_flit, data, 8'h00, run);
      wait_run(run);
      if (!run_write_acted[run]) begin
        fail($sformatf("ring: write of 0x%0h to 0x%02h was not complete at the node", data, address_flit));
      end
    endtask

    // Read a register, and check that the unused high bits are zero
    static task automatic read_register(input logic [7:0] address_flit, output logic [39:0] data, output bit complete);
      logic [7:0] flits [16];
      int run;
      build_packet(flits, 8'h00, 8'h80, address_flit, random_next());
      send_run(flits, 8, run);
      wait_run(run);
      complete = run_read_bytes[run] == 5;
      data = run_read_data[run];
      if (complete && (longint'(data) & ~longint'(width_mask(register_width(address_flit)))) != 0) begin
        fail($sformatf("ring: read of 0x%02h returned 0x%010h with unused high bits set", address_flit, data));
      end
    endtask

    // Send a read without waiting for it to leave
    static task automatic send_read(input logic [7:0] address_flit, output int run);
      logic [7:0] flits [16];
      build_packet(flits, 8'h00, 8'h80, address_flit, random_next());
      send_run(flits, 8, run);
    endtask

    static task automatic read_value(input logic [7:0] address_flit, output longint value);
      logic [39:0] data;
      bit complete;
      read_register(address_flit, data, complete);
      if (!complete) begin
        fail($sformatf("ring: read of 0x%02h did not return five data flits", address_flit));
      end
      value = longint'(data);
    endtask

    static task automatic expect_register(input logic [7:0] address_flit, input longint expected,
                                          input string context_text);
      longint value;
      read_value(address_flit, value);
      if (value != expected) begin
        fail($sformatf("ring: %s: register 0x%02h reads 0x%0h, expected 0x%0h", context_text, address_flit, value,
                       expected));
      end
    endtask

    static task automatic idle(input int cycles);
      wait (!sending);
      repeat (cycles) @(posedge ring_clk);
    endtask

  endclass

  // Access tasks for the bench
  task automatic send_run(input logic [7:0] flits [16], input int count, output int run);
    access::send_run(flits, count, run);
  endtask

  task automatic send_after(input logic [7:0] flits [16], input int count, input int gap, output int run);
    access::send_after(flits, count, gap, run);
  endtask

  task automatic wait_run(input int run);
    access::wait_run(run);
  endtask

  function automatic string judged_text();
    return {$sformatf("bit 6 judged in %0d of %0d STATUS reads, free in %0d (%0d synchronizer, %0d start state); ",
                      status_judged, status_reads, status_free_synchronizer + status_free_start,
                      status_free_synchronizer, status_free_start),
            $sformatf("bits 5:0 judged in %0d, bit 7 in %0d; ", status_low_judged, status_top_judged),
            $sformatf("%0d of %0d other reads judged, %0d writes ignored, %0d unknown",
                      register_judged, register_reads - status_reads, writes_ignored, writes_unknown)};
  endfunction

  function automatic void build_packet(output logic [7:0] flits [16], input logic [7:0] route,
                                       input logic [7:0] header_flit, input logic [7:0] address_flit,
                                       input logic [39:0] data);
    access::build_packet(flits, route, header_flit, address_flit, data);
  endfunction

  task automatic write_register(input logic [7:0] address_flit, input logic [39:0] data,
                                input logic [7:0] route, output int run);
    access::write_register(address_flit, data, route, run);
  endtask

  task automatic write_checked(input logic [7:0] address_flit, input logic [39:0] data);
    access::write_checked(address_flit, data);
  endtask

  task automatic read_register(input logic [7:0] address_flit, output logic [39:0] data, output bit complete);
    access::read_register(address_flit, data, complete);
  endtask

  task automatic send_read(input logic [7:0] address_flit, output int run);
    access::send_read(address_flit, run);
  endtask

  task automatic read_value(input logic [7:0] address_flit, output longint value);
    access::read_value(address_flit, value);
  endtask

  task automatic expect_register(input logic [7:0] address_flit, input longint expected, input string context_text);
    access::expect_register(address_flit, expected, context_text);
  endtask

  task automatic idle(input int cycles);
    access::idle(cycles);
  endtask

endmodule
