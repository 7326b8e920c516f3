// Compaction unit and skid FIFO testbench

`timescale 1ns / 1ps

module fps_record_path_tb;

  localparam int LANES = 16;
  localparam int SLOTS = 32;

  typedef struct packed {
    logic [9:0]             group;
    logic [7:0]             word;
    logic                   last;
    logic [LANES-1:0]       hit;
    logic [LANES-1:0][16:0] offset_x;
    logic [LANES-1:0][16:0] offset_y;
    logic [LANES-1:0][16:0] offset_z;
    logic [LANES-1:0][15:0] attribute;
  } word_t;

  logic         clk = 1'b0;
  logic         core_reset;
  logic         stall;
  logic         query_valid;
  word_t        query;
  logic         buffer_release;
  logic         record_valid;
  logic [127:0] record_data;
  logic         compaction_idle;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready;
  logic         fifo_empty;

  always #1 clk = !clk;

  fps_compaction #(
    .LANES (LANES)
  ) u_compaction (
    .clk             (clk),
    .core_reset      (core_reset),
    .stall           (stall),
    .query_valid     (query_valid),
    .query_group     (query.group),
    .query_word      (query.word),
    .query_last      (query.last),
    .query_hit       (query.hit),
    .query_offset_x  (query.offset_x),
    .query_offset_y  (query.offset_y),
    .query_offset_z  (query.offset_z),
    .query_attribute (query.attribute),
    .buffer_release  (buffer_release),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .compaction_idle (compaction_idle)
  );

  fps_skid_fifo u_fifo (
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

  word_t        words [$];
  logic [127:0] expected [$];
  int           credits;
  int           errors;
  int           transfers;
  int           cycle;
  int           sink_mode;
  int           ready_percent;
  int           occupancy;
  int           deepest;
  int           last_word_cycle;
  int           first_valid_latency;
  int           stall_cycles;

  task automatic report(string message);
    $display("fps_record_path_tb: ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] make_record(int group, int slot, bit pad, int point, word_t source, int lane);
    logic [127:0] record;
    record = '0;
    record[9:0] = 10'(group);
    record[14:10] = 5'(slot);
    record[15] = pad;
    record[27:16] = 12'(point);
    record[44:28] = source.offset_x[lane];
    record[61:45] = source.offset_y[lane];
    record[78:62] = source.offset_z[lane];
    record[94:79] = source.attribute[lane];
    return record;
  endfunction

  task automatic add_group(int group, int word_count, int hit_percent);
    word_t        item;
    logic [127:0] kept [$];
    logic [127:0] first;
    int           any_hit;
    any_hit = 0;
    for (int word = 0; word < word_count; word++) begin
      item = '0;
      item.group = 10'(group);
      item.word = 8'(word);
      item.last = (word == word_count - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        item.offset_x[lane] = 17'($urandom);
        item.offset_y[lane] = 17'($urandom);
        item.offset_z[lane] = 17'($urandom);
        item.attribute[lane] = 16'($urandom);
        item.hit[lane] = ($urandom % 100) < hit_percent;
      end
      if (item.last && any_hit == 0 && item.hit == '0) begin
        item.hit[0] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (item.hit[lane]) begin
          any_hit++;
          if (kept.size() < SLOTS) begin
            kept.push_back(make_record(group, kept.size(), 1'b0, word * LANES + lane, item, lane));
          end
        end
      end
      words.push_back(item);
    end
    first = kept[0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < kept.size()) begin
        expected.push_back(kept[slot]);
      end else begin
        first[14:10] = 5'(slot);
        first[15] = 1'b1;
        expected.push_back(first);
      end
    end
  endtask

  // Producer frozen by the FIFO's stall, with the buffer credit rule
  always @(posedge clk) begin
    if (core_reset) begin
      query_valid <= 1'b0;
      credits = 2;
    end else begin
      if (buffer_release) begin
        credits++;
      end
      if (!stall) begin
        if (query_valid) begin
          if (query.last) begin
            last_word_cycle = cycle;
          end
          void'(words.pop_front());
        end
        if (words.size() != 0 && (words[0].word != 0 || credits > 0)) begin
          if (words[0].word == 0) begin
            credits--;
          end
          query_valid <= 1'b1;
          query <= words[0];
        end else begin
          query_valid <= 1'b0;
        end
      end
    end
  end

  // Sink: random ready, or ready only after valid
  always @(posedge clk) begin
    case (sink_mode)
      0: out_ready <= ($urandom % 100) < ready_percent;
      default: out_ready <= out_valid && (($urandom % 100) < ready_percent);
    endcase
  end

  // Check the stream at the port
  always @(posedge clk) begin
    if (!core_reset) begin
      if (stall) begin
        stall_cycles++;
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          report("record with none expected");
        end else begin
          if (out_data !== expected[0]) begin
            report($sformatf("record %0d: got %h expected %h", transfers, out_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        transfers++;
        occupancy--;
      end
      if (out_valid && first_valid_latency < 0) begin
        first_valid_latency = cycle - last_word_cycle;
      end
      if (record_valid) begin
        occupancy++;
      end
      if (occupancy > 2) begin
        report($sformatf("FIFO holds %0d records", occupancy));
      end
      if (occupancy > deepest) begin
        deepest = occupancy;
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > 5000000) begin
      $fatal(1, "fps_record_path_tb: FAIL, no progress after %0d cycles", cycle);
    end
  end

  task automatic run_phase(string name, int mode, int ready, int groups);
    int timeout;
    sink_mode = mode;
    ready_percent = ready;
    for (int index = 0; index < groups; index++) begin
      case ($urandom % 4)
        0: add_group(index % 1024, 1 + $urandom % 3, 10);
        1: add_group(index % 1024, 2 + $urandom % 6, 60);
        2: add_group(index % 1024, 1 + $urandom % 30, 4);
        default: add_group(index % 1024, 256, 1);
      endcase
      while (words.size() > 300) begin
        @(posedge clk);
      end
    end
    timeout = 0;
    while (expected.size() != 0 && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (10) @(posedge clk);
    if (expected.size() != 0 || !compaction_idle || !fifo_empty || out_valid) begin
      report($sformatf("%s: %0d records left", name, expected.size()));
    end
    $display("fps_record_path_tb: %s done, %0d records, deepest FIFO %0d, %0d stall cycles, %0d errors", name, transfers, deepest, stall_cycles, errors);
  endtask

  initial begin
    errors = 0;
    transfers = 0;
    cycle = 0;
    occupancy = 0;
    deepest = 0;
    stall_cycles = 0;
    first_valid_latency = -1;
    sink_mode = 0;
    ready_percent = 100;
    out_ready = 1'b0;
    query_valid = 1'b0;
    query = '0;
    core_reset = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;

    // Latency of one group with the sink ready
    add_group(0, 2, 30);
    run_phase("latency", 0, 100, 0);
    $display("fps_record_path_tb: last word sampled to out_valid: %0d cycles", first_valid_latency);

    run_phase("always ready", 0, 100, 300);
    run_phase("random ready", 0, 60, 600);
    run_phase("mostly stalled", 0, 15, 300);
    run_phase("ready after valid", 1, 80, 600);
    run_phase("ready after valid, slow", 1, 20, 300);

    if (deepest != 2) begin
      report($sformatf("deepest FIFO occupancy %0d, expected 2 to be covered", deepest));
    end
    if (errors == 0) begin
      $display("fps_record_path_tb: PASS, %0d records", transfers);
    end else begin
      $fatal(1, "fps_record_path_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
