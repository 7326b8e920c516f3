// Register ring driver and monitor
`timescale 1ns / 1ps

module fps_ring_agent (
  input  logic ring_clk,
  input  logic ring_rst_n,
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

  task automatic wait_run(input int run);
    access::wait_run(run);
  endtask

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
