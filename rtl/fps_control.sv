// Sampler and query control

module fps_control
  import fps_pkg::*;
#(
  parameter int LANES = 16,
  localparam int GROUPS = LANES / 4
) (
  input  logic clk,
  input  logic core_reset,
  input  logic test_enable,
  input  logic stall,
  input  logic job_start,
  input  logic [12:0] job_points,
  input  logic [10:0] job_centroids,
  input  logic [11:0] job_first,
  input  logic [33:0] job_radius_sq,
  output logic job_busy,
  output logic [1:0] job_phase,
  output logic job_end,
  output logic [31:0] load_cycles,
  output logic [31:0] sample_cycles,
  output logic [31:0] query_cycles,
  output logic [31:0] iteration_max,
  output logic load_start,
  input  logic load_done,
  output logic point_read,
  output logic [7:0] point_address,
  output logic attribute_read,
  output logic [7:0] attribute_address,
  input  logic [255:0] read_x,
  input  logic [255:0] read_y,
  input  logic [255:0] read_z,
  output logic minimum_read,
  output logic [7:0] minimum_read_address,
  output logic minimum_write,
  output logic [7:0] minimum_write_address,
  output logic write_set_b,
  output logic pipeline_enable,
  output logic sample_enable,
  output logic query_enable,
  output logic [LANES-1:0] lane_present,
  output logic first_sweep,
  output logic [GROUPS*16-1:0] centroid_x,
  output logic [GROUPS*16-1:0] centroid_y,
  output logic [GROUPS*16-1:0] centroid_z,
  output logic [GROUPS*34-1:0] radius_sq,
  output logic argmax_valid,
  output logic argmax_last,
  output logic [7:0] argmax_word,
  input  logic winner_valid,
  input  logic [7:0] winner_word,
  input  logic [3:0] winner_lane,
  output logic query_valid,
  output logic [9:0] query_group,
  output logic [7:0] query_word,
  output logic query_last,
  input  logic buffer_release,
  input  logic compaction_idle,
  input  logic fifo_empty
);

  logic advance;
  logic [1:0] phase;
  logic sampling;
  logic querying;

  // Freeze with the registered stall
  assign advance = !stall;
  assign sampling = phase == PHASE_SAMPLE;
  assign querying = phase == PHASE_QUERY;

  // Job parameters, static from the load phase on
  logic [11:0] point_last;
  logic [7:0] last_word;
  logic [LANES-1:0] last_lanes;

  assign point_last = 12'(job_points - 13'd1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_word <= '0;
      last_lanes <= '0;
    end else if (phase == PHASE_LOAD) begin
      last_word <= point_last[11:4];
      for (int lane = 0; lane < LANES; lane++) begin
        last_lanes[lane] <= (4'(lane) <= point_last[3:0]);
      end
    end
  end

  // Squared radius, one copy per lane group for the same reason as the broadcast register
  for (genvar group = 0; group < GROUPS; group++) begin : g_radius
    (* keep *) logic [33:0] copy;

    always_ff @(posedge clk) begin
      if (phase == PHASE_LOAD) begin
        copy <= job_radius_sq;
      end
    end

    assign radius_sq[34*group +: 34] = copy;
  end

  // Centroid read requests
  // In sampling the winner register addresses the read directly, so that the next sweep starts in
  // the cycle after it. In query the read takes the bubble after the last word of a group.
  logic seed_pending;
  logic sample_read;
  logic query_issue;
  logic centroid_read;
  logic [11:0] centroid_index;
  logic [10:0] centroid_count;
  logic final_read;
  logic next_valid;
  logic [11:0] next_index;
  logic [1:0] credit;
  logic [10:0] issued;
  logic sweep_valid;

  assign sample_read = sampling & (seed_pending | winner_valid);
  assign query_issue = querying & next_valid & (credit != 2'd0) & !sweep_valid & (issued != job_centroids);
  assign centroid_read = sample_read | query_issue;
  assign final_read = 11'(centroid_count + 11'd1) == job_centroids;

  always_comb begin
    if (querying) begin
      centroid_index = next_index;
    end else if (seed_pending) begin
      centroid_index = job_first;
    end else begin
      centroid_index = {winner_word, winner_lane};
    end
  end

  // Stage 0, sweep address
  logic [7:0] sweep_address;
  logic sweep_last;

  assign sweep_last = sweep_address == last_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_valid <= 1'b0;
      sweep_address <= '0;
    end else if (advance) begin
      if (centroid_read) begin
        sweep_valid <= !(sampling & final_read);
        sweep_address <= '0;
      end else if (sweep_valid && !sweep_last) begin
        sweep_address <= sweep_address + 8'd1;
      end else begin
        sweep_valid <= 1'b0;
      end
    end
  end

  // Point bank access
  assign point_read = sweep_valid | centroid_read;
  assign point_address = centroid_read ? centroid_index[11:4] : sweep_address;

  // Stages 1 to 7, word tags beside the data
  logic stage_valid [1:7];
  logic stage_last [1:7];
  logic [7:0] stage_word [1:7];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int stage = 1; stage <= 7; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      stage_valid[1] <= sweep_valid;
      for (int stage = 2; stage <= 7; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_last[1] <= sweep_last;
      stage_word[1] <= sweep_address;
      for (int stage = 2; stage <= 7; stage++) begin
        stage_last[stage] <= stage_last[stage-1];
        stage_word[stage] <= stage_word[stage-1];
      end
    end
  end

  // Capture and broadcast of the centroid read
  logic capture_pending;
  logic broadcast_pending;
  logic [3:0] capture_lane;
  logic [15:0] capture_x;
  logic [15:0] capture_y;
  logic [15:0] capture_z;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_pending <= 1'b0;
      broadcast_pending <= 1'b0;
    end else if (advance) begin
      capture_pending <= centroid_read;
      broadcast_pending <= capture_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && centroid_read) begin
      capture_lane <= centroid_index[3:0];
    end
  end

  // Select the centroid's lane at the centre
  always_ff @(posedge clk) begin
    if (advance && capture_pending) begin
      capture_x <= read_x[16*capture_lane +: 16];
      capture_y <= read_y[16*capture_lane +: 16];
      capture_z <= read_z[16*capture_lane +: 16];
    end
  end

  // Broadcast register, one copy per lane group
  // Each copy is placed at its group, so the long wire runs from the capture to the copies and
  // each copy drives only four lanes. The copies must not be merged.
  logic broadcast_load;

  assign broadcast_load = advance & broadcast_pending;

  for (genvar group = 0; group < GROUPS; group++) begin : g_broadcast
    (* keep *) logic [15:0] copy_x;
    (* keep *) logic [15:0] copy_y;
    (* keep *) logic [15:0] copy_z;

    always_ff @(posedge clk) begin
      if (broadcast_load) begin
        copy_x <= capture_x;
        copy_y <= capture_y;
        copy_z <= capture_z;
      end
    end

    assign centroid_x[16*group +: 16] = copy_x;
    assign centroid_y[16*group +: 16] = copy_y;
    assign centroid_z[16*group +: 16] = copy_z;
  end

  // Lane controls
  assign pipeline_enable = advance & (sampling | querying);
  assign sample_enable = advance & sampling;
  assign query_enable = advance & querying;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_present[lane] = stage_valid[6] & (!stage_last[6] | last_lanes[lane]);
    end
  end

  // Minimum banks, read late so the old minimum meets the sum at stage 7
  assign minimum_read = stage_valid[5] & sampling & !first_sweep;
  assign minimum_read_address = stage_word[5];
  assign minimum_write = stage_valid[7] & sampling;
  assign minimum_write_address = stage_word[7];

  // Argmax input at stage 7
  assign argmax_valid = stage_valid[7] & sampling;
  assign argmax_last = stage_last[7];
  assign argmax_word = stage_word[7];

  // Attribute bank, read late so its output is the stage 7 attribute
  assign attribute_read = stage_valid[6] & querying;
  assign attribute_address = stage_word[6];

  // Sampling iterations
  logic final_pending;
  logic list_write;
  logic [7:0] list_write_address;
  logic [63:0] list_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      seed_pending <= 1'b0;
      centroid_count <= '0;
      final_pending <= 1'b0;
      first_sweep <= 1'b0;
      write_set_b <= 1'b0;
      list_write <= 1'b0;
      list_write_address <= '0;
    end else if (phase == PHASE_LOAD) begin
      seed_pending <= load_done;
      centroid_count <= '0;
      final_pending <= 1'b0;
      list_write <= 1'b0;
    end else if (advance) begin
      list_write <= 1'b0;
      if (sample_read) begin
        seed_pending <= 1'b0;
        centroid_count <= centroid_count + 11'd1;
        final_pending <= final_read;
        first_sweep <= seed_pending;
        write_set_b <= !seed_pending & !write_set_b;
        list_write <= (centroid_count[1:0] == 2'd3) | final_read;
        list_write_address <= centroid_count[9:2];
      end
    end
  end

  // Collect four indices a list word
  // Decode the slot into constant selects. A write at a variable offset reads back in netlist form
  // as a part-select with a negative base, which the simulator evaluates at offset 0.
  always_ff @(posedge clk) begin
    if (advance && sample_read) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (centroid_count[1:0] == 2'(slot)) begin
          list_word[16*slot +: 16] <= {4'd0, centroid_index};
        end
      end
    end
  end

  // Query groups
  logic list_pending;
  logic [1:0] list_slot;
  logic list_read;
  logic [10:0] fetched;
  logic [63:0] list_data;

  assign list_read = querying & (!next_valid | query_issue) & !list_pending & (fetched != job_centroids);

  always_ff @(posedge clk) begin
    if (core_reset || phase != PHASE_QUERY) begin
      list_pending <= 1'b0;
      list_slot <= '0;
      fetched <= '0;
      next_valid <= 1'b0;
      next_index <= '0;
      issued <= '0;
    end else if (advance) begin
      if (list_read) begin
        list_pending <= 1'b1;
        list_slot <= fetched[1:0];
        fetched <= fetched + 11'd1;
      end else if (list_pending) begin
        list_pending <= 1'b0;
      end
      if (list_pending) begin
        next_valid <= 1'b1;
        next_index <= list_data[16*list_slot +: 12];
      end else if (query_issue) begin
        next_valid <= 1'b0;
      end
      if (query_issue) begin
        issued <= issued + 11'd1;
      end
    end
  end

  // Buffer credits, returned even while stalled
  always_ff @(posedge clk) begin
    if (core_reset || load_start) begin
      credit <= BUFFER_CREDITS;
    end else begin
      credit <= credit - {1'b0, advance & query_issue} + {1'b0, buffer_release};
    end
  end

  // Centroid list
  fps_sram_256x64 u_list (
    .clk(clk),
    .test_enable(test_enable),
    .enable((list_write | list_read) & !stall),
    .write_enable(list_write),
    .address(list_write ? list_write_address : fetched[9:2]),
    .write_data(list_word),
    .read_data(list_data)
  );

  // Group number at stage 7
  always_ff @(posedge clk) begin
    if (core_reset || phase != PHASE_QUERY) begin
      query_group <= '0;
    end else if (advance && stage_valid[7] && stage_last[7]) begin
      query_group <= query_group + 10'd1;
    end
  end

  assign query_valid = stage_valid[7] & querying;
  assign query_word = stage_word[7];
  assign query_last = stage_last[7];

  // Job end after the last record has left
  logic pipeline_empty;
  logic query_done;

  assign pipeline_empty = !sweep_valid & !capture_pending & !broadcast_pending & !stage_valid[1] & !stage_valid[2] & !stage_valid[3] & !stage_valid[4] & !stage_valid[5] & !stage_valid[6] & !stage_valid[7];
  assign query_done = querying & (issued == job_centroids) & !list_pending & pipeline_empty & compaction_idle & fifo_empty;

  // Phase
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (job_start) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            phase <= PHASE_SAMPLE;
          end
        end
        PHASE_SAMPLE: begin
          if (broadcast_load && final_pending) begin
            phase <= PHASE_QUERY;
          end
        end
        default: begin
          if (query_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign job_busy = phase != PHASE_IDLE;
  assign job_phase = phase;
  assign job_end = query_done;
  assign load_start = job_start & (phase == PHASE_IDLE);

  // Phase cycle counters
  // The cycle in which the end is seen follows the last transfer, so it is not counted.
  always_ff @(posedge clk) begin
    if (core_reset || load_start) begin
      load_cycles <= '0;
      sample_cycles <= '0;
      query_cycles <= '0;
    end else begin
      if (phase == PHASE_LOAD && load_cycles != '1) begin
        load_cycles <= load_cycles + 32'd1;
      end
      if (sampling && sample_cycles != '1) begin
        sample_cycles <= sample_cycles + 32'd1;
      end
      if (querying && !query_done && query_cycles != '1) begin
        query_cycles <= query_cycles + 32'd1;
      end
    end
  end

  // Longest interval between two broadcast loads in sampling
  logic [31:0] interval;
  logic interval_running;

  always_ff @(posedge clk) begin
    if (core_reset || load_start) begin
      interval <= '0;
      interval_running <= 1'b0;
      iteration_max <= '0;
    end else if (sampling) begin
      if (broadcast_load) begin
        interval <= 32'd1;
        interval_running <= 1'b1;
        if (interval_running && interval > iteration_max) begin
          iteration_max <= interval;
        end
      end else if (interval_running && interval != '1) begin
        interval <= interval + 32'd1;
      end
    end
  end

endmodule
