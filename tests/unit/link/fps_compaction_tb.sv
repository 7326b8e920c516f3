// Compaction unit testbench

`timescale 1ns / 1ps

module fps_compaction_tb;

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

  logic clk = 1'b0;
  logic core_reset;
  logic stall;
  logic query_valid;
  word_t query;
  logic buffer_release;
  logic record_valid;
  logic [127:0] record_data;
  logic compaction_idle;

  always #1 clk = !clk;

  // Count cycles and check the idle flag away from the sampling edge
  always @(negedge clk) begin
    cycle++;
    if (cycle > 30000000) begin
      $fatal(1, "fps_compaction_tb: FAIL, no progress after %0d cycles", cycle);
    end
    if (!core_reset && compaction_idle && (pending_records != 0 || group_in_unit)) begin
      report($sformatf("compaction_idle with %0d records outstanding", pending_records));
    end
  end

  fps_compaction #(
    .LANES (LANES)
  ) dut (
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

  // Stimulus and reference state
  word_t        words [$];
  logic [127:0] expected [$];
  int           credits;
  int           pending_records;
  bit           group_in_unit;
  int           errors;
  int           records_seen;
  int           stall_percent;
  int           bubble_percent;
  int           cycle;
  int           last_word_cycle;
  int           first_record_latency;
  int           release_count;

  // Count a failure and go on
  task automatic report(string message);
    $display("fps_compaction_tb: ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Build one record as the specification's record table lays it out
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

  // Queue a group whose words have the given hit masks
  task automatic add_masked_group(int group, logic [LANES-1:0] masks [$]);
    word_t        item;
    logic [127:0] kept [$];
    logic [127:0] first;
    for (int word = 0; word < masks.size(); word++) begin
      item = '0;
      item.group = 10'(group);
      item.word = 8'(word);
      item.last = (word == masks.size() - 1);
      item.hit = masks[word];
      for (int lane = 0; lane < LANES; lane++) begin
        item.offset_x[lane] = 17'($urandom);
        item.offset_y[lane] = 17'($urandom);
        item.offset_z[lane] = 17'($urandom);
        item.attribute[lane] = 16'($urandom);
        if (item.hit[lane] && kept.size() < SLOTS) begin
          kept.push_back(make_record(group, kept.size(), 1'b0, word * LANES + lane, item, lane));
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

  // Queue a group of words and its 32 expected records
  task automatic add_group(int group, int word_count, int hit_percent, logic [LANES-1:0] fixed_mask, bit use_fixed);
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
        if (use_fixed) begin
          item.hit[lane] = fixed_mask[lane];
        end else begin
          item.hit[lane] = ($urandom % 100) < hit_percent;
        end
      end
      if (item.last && any_hit == 0 && item.hit == '0) begin
        item.hit[$urandom % LANES] = 1'b1;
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

  // Present words, holding them while stall is high, and start a group only with a buffer credit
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
            pending_records += SLOTS;
            group_in_unit = 1'b0;
            last_word_cycle = cycle;
          end else begin
            group_in_unit = 1'b1;
          end
          void'(words.pop_front());
        end
        if (words.size() != 0 && ($urandom % 100) >= bubble_percent && (words[0].word != 0 || credits > 0)) begin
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

  // Drive the stall as a register
  always @(posedge clk) begin
    if (core_reset) begin
      stall <= 1'b0;
    end else begin
      stall <= ($urandom % 100) < stall_percent;
    end
  end

  // Check every record against the reference
  always @(posedge clk) begin
    if (!core_reset) begin
      if (record_valid && stall) begin
        report($sformatf("record written during stall"));
      end
      if (buffer_release != (record_valid && record_data[14:10] == 5'd31)) begin
        report($sformatf("buffer_release %0b with record slot %0d", buffer_release, record_data[14:10]));
      end
      if (buffer_release) begin
        release_count++;
      end
      if (record_valid) begin
        if (expected.size() == 0) begin
          report($sformatf("unexpected record %h", record_data));
        end else begin
          if (record_data !== expected[0]) begin
            report($sformatf("record %0d: got %h expected %h", records_seen, record_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        if (first_record_latency < 0 && record_data[14:10] == 5'd0) begin
          first_record_latency = cycle - last_word_cycle;
        end
        records_seen++;
        pending_records--;
      end
      if (credits < 0 || credits > 2) begin
        report($sformatf("credit count %0d", credits));
      end
    end
  end

  task automatic drain(string phase);
    int timeout;
    timeout = 0;
    while ((words.size() != 0 || expected.size() != 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (words.size() != 0 || expected.size() != 0) begin
      report($sformatf("%s: %0d words and %0d records left", phase, words.size(), expected.size()));
    end
    if (!compaction_idle) begin
      report($sformatf("%s: not idle after drain", phase));
    end
    $display("fps_compaction_tb: %s done, %0d records so far, %0d errors", phase, records_seen, errors);
  endtask

  initial begin
    int group;
    errors = 0;
    records_seen = 0;
    pending_records = 0;
    group_in_unit = 1'b0;
    stall_percent = 0;
    bubble_percent = 0;
    cycle = 0;
    release_count = 0;
    first_record_latency = -1;
    query_valid = 1'b0;
    query = '0;
    core_reset = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;

    // Measure the latency of an isolated group
    add_group(0, 3, 30, '0, 1'b0);
    drain("latency");
    $display("fps_compaction_tb: last word sampled to first record written: %0d cycles", first_record_latency);
    if (first_record_latency != 4) begin
      report($sformatf("latency %0d, expected 4", first_record_latency));
    end

    // Check back-to-back groups without stall
    group = 1;
    for (int index = 0; index < 40; index++) begin
      add_group(group % 1024, 1 + $urandom % 4, 10 + $urandom % 90, '0, 1'b0);
      group++;
    end
    drain("back to back");

    // Sweep every hit mask of a single-word group
    for (int mask = 1; mask < (1 << LANES); mask++) begin
      add_group(group % 1024, 1, 0, LANES'(mask), 1'b1);
      group++;
      if (words.size() > 64) begin
        while (words.size() > 16) begin
          @(posedge clk);
        end
      end
    end
    drain("every mask");

    // Sweep hit masks behind every earlier hit count of the group
    for (int base = 1; base < SLOTS; base++) begin
      for (int mask = 1; mask < (1 << LANES); mask += 13) begin
        logic [LANES-1:0] masks [$];
        masks.delete();
        if (base > LANES) begin
          masks.push_back('1);
        end
        masks.push_back(LANES'((1 << (base > LANES ? base - LANES : base)) - 1) << ($urandom % 2));
        if (base > LANES && masks[1] == '0) begin
          masks[1] = 1;
        end
        masks.push_back(LANES'(mask));
        add_masked_group(group % 1024, masks);
        group++;
        while (words.size() > 64) begin
          @(posedge clk);
        end
      end
    end
    drain("masks behind every earlier count");

    // Randomize group size, hit density, bubbles and stalls
    for (int round = 0; round < 6; round++) begin
      stall_percent = (round == 0) ? 0 : 10 * round + 5;
      bubble_percent = (round % 3) * 20;
      for (int index = 0; index < 400; index++) begin
        case ($urandom % 6)
          0: add_group(group % 1024, 1 + $urandom % 3, 5, '0, 1'b0);
          1: add_group(group % 1024, 1 + $urandom % 10, 20, '0, 1'b0);
          2: add_group(group % 1024, 2 + $urandom % 5, 50, '0, 1'b0);
          3: add_group(group % 1024, 1 + $urandom % 40, 3, '0, 1'b0);
          4: add_group(group % 1024, 3 + $urandom % 8, 100, '0, 1'b0);
          default: add_group(group % 1024, 256, 1, '0, 1'b0);
        endcase
        group++;
        while (words.size() > 512) begin
          @(posedge clk);
        end
      end
      drain($sformatf("random round %0d, stall %0d%%, bubbles %0d%%", round, stall_percent, bubble_percent));
    end

    // Reset in mid-traffic, then run clean groups
    stall_percent = 20;
    bubble_percent = 10;
    for (int index = 0; index < 20; index++) begin
      add_group(group % 1024, 1 + $urandom % 20, 30, '0, 1'b0);
      group++;
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b1;
    @(posedge clk);
    words.delete();
    expected.delete();
    pending_records = 0;
    group_in_unit = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    @(posedge clk);
    if (!compaction_idle || record_valid) begin
      report($sformatf("not idle after reset"));
    end
    for (int index = 0; index < 50; index++) begin
      add_group(group % 1024, 1 + $urandom % 20, 30, '0, 1'b0);
      group++;
    end
    drain("after reset");

    if (errors == 0) begin
      $display("fps_compaction_tb: PASS, %0d records, %0d buffer releases", records_seen, release_count);
    end else begin
      $fatal(1, "fps_compaction_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
