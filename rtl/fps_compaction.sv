// Hit compaction and record buffers

module fps_compaction #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   stall,

  // Query results of one point word
  input  logic                   query_valid,
  input  logic [9:0]             query_group,
  input  logic [7:0]             query_word,
  input  logic                   query_last,
  input  logic [LANES-1:0]       query_hit,
  input  logic [LANES-1:0][16:0] query_offset_x,
  input  logic [LANES-1:0][16:0] query_offset_y,
  input  logic [LANES-1:0][16:0] query_offset_z,
  input  logic [LANES-1:0][15:0] query_attribute,

  // Records to the skid FIFO
  output logic                   buffer_release,
  output logic                   record_valid,
  output logic [127:0]           record_data,
  output logic                   compaction_idle
);

  // Sizes
  localparam int LANE_BITS = (LANES > 8) ? 4 : 3;
  localparam int COUNT_BITS = LANE_BITS + 1;
  localparam int SLOTS = 32;
  localparam int SELECT_BITS = 2 * SLOTS;
  localparam int PAYLOAD_BITS = 67;
  localparam int ENTRY_BITS = PAYLOAD_BITS + LANE_BITS;
  localparam int STORED_BITS = PAYLOAD_BITS + 12;

  // Input register
  logic                    input_valid;
  logic                    input_last;
  logic [9:0]              input_group;
  logic [7:0]              input_word;
  logic [LANES-1:0]        input_hit;
  logic [PAYLOAD_BITS-1:0] input_payload [LANES];

  // Prefix count and switch settings
  logic [COUNT_BITS-1:0]   hit_prefix [LANE_BITS+1][LANES+1];
  logic [COUNT_BITS-1:0]   hit_count;
  logic [LANES/2-1:0]      swap [LANE_BITS];
  logic [5:0]              group_hits;
  logic [5:0]              hits_end;
  logic [5:0]              hits_kept;
  logic [SLOTS-1:0]        word_slots;
  logic                    input_step;
  logic                    group_open;

  // Middle register
  logic                    middle_valid;
  logic                    middle_last;
  logic [9:0]              middle_group;
  logic [7:0]              middle_word;
  logic [5:0]              middle_kept;
  logic [SLOTS-1:0]        middle_slots;
  logic [LANES/2-1:0]      middle_swap [LANE_BITS];
  logic [PAYLOAD_BITS-1:0] middle_payload [LANES];

  // Network and slot writes
  logic [ENTRY_BITS-1:0]   network_entry [LANE_BITS+1][LANES];
  logic                    middle_step;
  logic                    group_done;
  logic [SLOTS-1:0]        slot_write;
  logic                    write_buffer;

  // Record buffers
  logic [STORED_BITS-1:0]  slot_data [2][SLOTS];
  logic [1:0]              buffer_full;
  logic [5:0]              buffer_kept [2];
  logic [9:0]              buffer_group [2];

  // Emission
  logic                    emit_buffer;
  logic [4:0]              emit_slot;
  logic                    emit_pad;
  logic [SELECT_BITS-1:0]  read_select;
  logic [SELECT_BITS-1:0]  next_select;
  logic [STORED_BITS-1:0]  read_data;
  logic                    emit_step;
  logic                    emit_wrap;
  logic [4:0]              next_slot;
  logic                    next_pad;

  // Output register
  logic                    output_valid;
  logic [STORED_BITS-1:0]  output_stored;
  logic [4:0]              output_slot;
  logic                    output_pad;
  logic [9:0]              output_group;

  // Capture a word's results
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else if (!stall) begin
      input_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && query_valid) begin
      input_last <= query_last;
      input_group <= query_group;
      input_word <= query_word;
      input_hit <= query_hit;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    always_ff @(posedge clk) begin
      if (!stall && query_valid) begin
        input_payload[lane] <= {query_attribute[lane], query_offset_z[lane], query_offset_y[lane], query_offset_x[lane]};
      end
    end
  end

  // Count the hits below each lane
  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      hit_prefix[0][lane] = (lane > 0) ? COUNT_BITS'(input_hit[(lane + LANES - 1) % LANES]) : '0;
    end
    for (int level = 0; level < LANE_BITS; level++) begin
      for (int lane = 0; lane <= LANES; lane++) begin
        if (lane >= (1 << level)) begin
          hit_prefix[level + 1][lane] = hit_prefix[level][lane] + hit_prefix[level][lane - (1 << level)];
        end else begin
          hit_prefix[level + 1][lane] = hit_prefix[level][lane];
        end
      end
    end
  end

  assign hit_count = hit_prefix[LANE_BITS][LANES];

  // Set the switches of the inverse butterfly. Hit j of the word goes to column
  // (group_hits + j) mod LANES, a cyclic range that this network routes without
  // conflict: stage k places each hit at bit k of its target, taking the left
  // half-block's hit where one arrives at the switch, else the right one's.
  always_comb begin
    logic [5:0] left_start;
    logic [5:0] right_start;
    logic [5:0] left_count;
    logic [5:0] right_count;
    logic [5:0] left_distance;
    logic [5:0] right_distance;
    logic [5:0] left_target;
    logic [5:0] right_target;
    logic [5:0] offset;
    int         half;
    int         block_start;
    for (int stage = 0; stage < LANE_BITS; stage++) begin
      half = 1 << stage;
      for (int switch_index = 0; switch_index < LANES / 2; switch_index++) begin
        block_start = (switch_index / half) * 2 * half;
        offset = 6'(switch_index % half);
        left_start = 6'(group_hits[LANE_BITS-1:0]) + 6'(hit_prefix[LANE_BITS][block_start]);
        right_start = 6'(group_hits[LANE_BITS-1:0]) + 6'(hit_prefix[LANE_BITS][block_start + half]);
        left_count = 6'(hit_prefix[LANE_BITS][block_start + half]) - 6'(hit_prefix[LANE_BITS][block_start]);
        right_count = 6'(hit_prefix[LANE_BITS][block_start + 2 * half]) - 6'(hit_prefix[LANE_BITS][block_start + half]);
        left_distance = (offset - left_start) & 6'(half - 1);
        right_distance = (offset - right_start) & 6'(half - 1);
        left_target = left_start + left_distance;
        right_target = right_start + right_distance;
        if (left_distance < left_count) begin
          swap[stage][switch_index] = left_target[stage];
        end else if (right_distance < right_count) begin
          swap[stage][switch_index] = !right_target[stage];
        end else begin
          swap[stage][switch_index] = 1'b0;
        end
      end
    end
  end

  // Count the group's hits, saturating at the slot count
  assign input_step = input_valid && !stall;
  assign hits_end = group_hits + 6'(hit_count);
  assign hits_kept = (hits_end > 6'(SLOTS)) ? 6'(SLOTS) : hits_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_hits <= 6'd0;
      group_open <= 1'b0;
    end else if (input_step) begin
      group_hits <= input_last ? 6'd0 : hits_kept;
      group_open <= !input_last;
    end
  end

  // Mark the slots that this word fills
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_slots[slot] = 6'(slot) >= group_hits && 6'(slot) < hits_end;
    end
  end

  // Register the word with its switch settings, which take the whole cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      middle_valid <= 1'b0;
    end else if (!stall) begin
      middle_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_step) begin
      middle_last <= input_last;
      middle_group <= input_group;
      middle_word <= input_word;
      middle_kept <= hits_kept;
      middle_slots <= word_slots;
      middle_swap <= swap;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_middle
    always_ff @(posedge clk) begin
      if (input_step) begin
        middle_payload[lane] <= input_payload[lane];
      end
    end
  end

  // Route the hits to their slot columns
  always_comb begin
    int half;
    int left;
    for (int lane = 0; lane < LANES; lane++) begin
      network_entry[0][lane] = {middle_payload[lane], LANE_BITS'(lane)};
    end
    for (int stage = 0; stage < LANE_BITS; stage++) begin
      half = 1 << stage;
      for (int switch_index = 0; switch_index < LANES / 2; switch_index++) begin
        left = (switch_index / half) * 2 * half + switch_index % half;
        if (middle_swap[stage][switch_index]) begin
          network_entry[stage + 1][left] = network_entry[stage][left + half];
          network_entry[stage + 1][left + half] = network_entry[stage][left];
        end else begin
          network_entry[stage + 1][left] = network_entry[stage][left];
          network_entry[stage + 1][left + half] = network_entry[stage][left + half];
        end
      end
    end
  end

  // Write the first 32 hits of the group to their slots
  assign middle_step = middle_valid && !stall;
  assign group_done = middle_step && middle_last;
  assign slot_write = middle_step ? middle_slots : '0;

  // Store the slots
  for (genvar buffer_index = 0; buffer_index < 2; buffer_index++) begin : g_buffer
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [STORED_BITS-1:0] stored;

      always_ff @(posedge clk) begin
        if (slot_write[slot] && write_buffer == buffer_index) begin
          stored <= {network_entry[LANE_BITS][slot % LANES][ENTRY_BITS-1:LANE_BITS], 12'({middle_word, network_entry[LANE_BITS][slot % LANES][LANE_BITS-1:0]})};
        end
      end

      assign slot_data[buffer_index][slot] = stored;
    end
  end

  // Close a buffer at the group's last word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_buffer <= 1'b0;
    end else if (group_done) begin
      write_buffer <= !write_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      buffer_kept[write_buffer] <= middle_kept;
      buffer_group[write_buffer] <= middle_group;
    end
  end

  for (genvar buffer_index = 0; buffer_index < 2; buffer_index++) begin : g_full
    always_ff @(posedge clk) begin
      if (core_reset) begin
        buffer_full[buffer_index] <= 1'b0;
      end else if (group_done && write_buffer == buffer_index) begin
        buffer_full[buffer_index] <= 1'b1;
      end else if (emit_step && emit_wrap && emit_buffer == buffer_index) begin
        buffer_full[buffer_index] <= 1'b0;
      end
    end
  end

  // Emit 32 records a group, padding with copies of slot 0
  assign emit_step = !stall && buffer_full[emit_buffer];
  assign emit_wrap = emit_slot == 5'd31;
  assign next_slot = emit_slot + 5'd1;
  assign next_pad = 6'(next_slot) >= buffer_kept[emit_buffer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      emit_buffer <= 1'b0;
      emit_slot <= 5'd0;
      emit_pad <= 1'b0;
    end else if (emit_step && emit_wrap) begin
      emit_buffer <= !emit_buffer;
      emit_slot <= 5'd0;
      emit_pad <= 1'b0;
    end else if (emit_step) begin
      emit_slot <= next_slot;
      emit_pad <= next_pad;
    end
  end

  // Keep the read select one-hot over both buffers, so that the read is a plain AND-OR
  always_comb begin
    next_select = '0;
    if (emit_wrap) begin
      next_select[emit_buffer ? 0 : SLOTS] = 1'b1;
    end else if (next_pad) begin
      next_select[emit_buffer ? SLOTS : 0] = 1'b1;
    end else begin
      next_select[{emit_buffer, next_slot}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_select <= SELECT_BITS'(1);
    end else if (emit_step) begin
      read_select <= next_select;
    end
  end

  always_comb begin
    read_data = '0;
    for (int buffer_index = 0; buffer_index < 2; buffer_index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_data = read_data | ({STORED_BITS{read_select[buffer_index * SLOTS + slot]}} & slot_data[buffer_index][slot]);
      end
    end
  end

  // Register the record
  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
    end else if (!stall) begin
      output_valid <= buffer_full[emit_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (emit_step) begin
      output_stored <= read_data;
      output_slot <= emit_slot;
      output_pad <= emit_pad;
      output_group <= buffer_group[emit_buffer];
    end
  end

  assign record_valid = output_valid && !stall;
  assign record_data = {33'd0, output_stored, output_pad, output_slot, output_group};
  assign buffer_release = record_valid && output_slot == 5'd31;
  assign compaction_idle = !input_valid && !middle_valid && !group_open && buffer_full == 2'b00 && !output_valid;

endmodule
