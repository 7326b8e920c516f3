// Sampling and query engine

module fps_engine #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic in_valid,
  input  logic [127:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [127:0] out_data,
  input  logic out_ready,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic ring_reset;

  fps_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  fps_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .reset(ring_reset)
  );

  // Register ring and handshakes
  logic command_request;
  logic command_acknowledge;
  logic [12:0] config_points;
  logic [10:0] config_centroids;
  logic [11:0] config_first;
  logic [33:0] config_radius_sq;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [5:0] snapshot_status;
  logic [31:0] snapshot_load_cycles;
  logic [31:0] snapshot_sample_cycles;
  logic [31:0] snapshot_query_cycles;
  logic [31:0] snapshot_iteration_max;

  fps_ring_node #(
    .LANES(LANES)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .command_request(command_request),
    .command_acknowledge(command_acknowledge),
    .config_points(config_points),
    .config_centroids(config_centroids),
    .config_first(config_first),
    .config_radius_sq(config_radius_sq),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_status(snapshot_status),
    .snapshot_load_cycles(snapshot_load_cycles),
    .snapshot_sample_cycles(snapshot_sample_cycles),
    .snapshot_query_cycles(snapshot_query_cycles),
    .snapshot_iteration_max(snapshot_iteration_max)
  );

  logic job_start;
  logic [12:0] job_points;
  logic [10:0] job_centroids;
  logic [11:0] job_first;
  logic [33:0] job_radius_sq;
  logic job_busy;
  logic [1:0] job_phase;
  logic job_end;
  logic [31:0] load_cycles;
  logic [31:0] sample_cycles;
  logic [31:0] query_cycles;
  logic [31:0] iteration_max;

  fps_core_link u_core_link (
    .clk(clk),
    .core_reset(core_reset),
    .command_request(command_request),
    .command_acknowledge(command_acknowledge),
    .config_points(config_points),
    .config_centroids(config_centroids),
    .config_first(config_first),
    .config_radius_sq(config_radius_sq),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_status(snapshot_status),
    .snapshot_load_cycles(snapshot_load_cycles),
    .snapshot_sample_cycles(snapshot_sample_cycles),
    .snapshot_query_cycles(snapshot_query_cycles),
    .snapshot_iteration_max(snapshot_iteration_max),
    .job_start(job_start),
    .job_points(job_points),
    .job_centroids(job_centroids),
    .job_first(job_first),
    .job_radius_sq(job_radius_sq),
    .job_busy(job_busy),
    .job_phase(job_phase),
    .job_end(job_end),
    .load_cycles(load_cycles),
    .sample_cycles(sample_cycles),
    .query_cycles(query_cycles),
    .iteration_max(iteration_max)
  );

  // Sampler and query control
  logic stall;
  logic load_start;
  logic load_done;
  logic point_read;
  logic [7:0] point_address;
  logic attribute_read;
  logic [7:0] attribute_address;
  logic [255:0] read_x;
  logic [255:0] read_y;
  logic [255:0] read_z;
  logic [255:0] read_attribute;
  logic minimum_read;
  logic [7:0] minimum_read_address;
  logic minimum_write;
  logic [7:0] minimum_write_address;
  logic write_set_b;
  logic pipeline_enable;
  logic sample_enable;
  logic query_enable;
  logic [LANES-1:0] lane_present;
  logic first_sweep;
  logic [LANES/4*16-1:0] centroid_x;
  logic [LANES/4*16-1:0] centroid_y;
  logic [LANES/4*16-1:0] centroid_z;
  logic [LANES/4*34-1:0] radius_sq;
  logic argmax_valid;
  logic argmax_last;
  logic [7:0] argmax_word;
  logic winner_valid;
  logic [7:0] winner_word;
  logic [3:0] winner_lane;
  logic query_valid;
  logic [9:0] query_group;
  logic [7:0] query_word;
  logic query_last;
  logic buffer_release;
  logic compaction_idle;
  logic fifo_empty;

  fps_control #(
    .LANES(LANES)
  ) u_control (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(scan_en),
    .stall(stall),
    .job_start(job_start),
    .job_points(job_points),
    .job_centroids(job_centroids),
    .job_first(job_first),
    .job_radius_sq(job_radius_sq),
    .job_busy(job_busy),
    .job_phase(job_phase),
    .job_end(job_end),
    .load_cycles(load_cycles),
    .sample_cycles(sample_cycles),
    .query_cycles(query_cycles),
    .iteration_max(iteration_max),
    .load_start(load_start),
    .load_done(load_done),
    .point_read(point_read),
    .point_address(point_address),
    .attribute_read(attribute_read),
    .attribute_address(attribute_address),
    .read_x(read_x),
    .read_y(read_y),
    .read_z(read_z),
    .minimum_read(minimum_read),
    .minimum_read_address(minimum_read_address),
    .minimum_write(minimum_write),
    .minimum_write_address(minimum_write_address),
    .write_set_b(write_set_b),
    .pipeline_enable(pipeline_enable),
    .sample_enable(sample_enable),
    .query_enable(query_enable),
    .lane_present(lane_present),
    .first_sweep(first_sweep),
    .centroid_x(centroid_x),
    .centroid_y(centroid_y),
    .centroid_z(centroid_z),
    .radius_sq(radius_sq),
    .argmax_valid(argmax_valid),
    .argmax_last(argmax_last),
    .argmax_word(argmax_word),
    .winner_valid(winner_valid),
    .winner_word(winner_word),
    .winner_lane(winner_lane),
    .query_valid(query_valid),
    .query_group(query_group),
    .query_word(query_word),
    .query_last(query_last),
    .buffer_release(buffer_release),
    .compaction_idle(compaction_idle),
    .fifo_empty(fifo_empty)
  );

  // Load unit
  logic load_write;
  logic [7:0] load_address;
  logic [255:0] load_x;
  logic [255:0] load_y;
  logic [255:0] load_z;
  logic [255:0] load_attribute;

  fps_load_unit u_load_unit (
    .clk(clk),
    .core_reset(core_reset),
    .load_start(load_start),
    .job_points(job_points),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .write(load_write),
    .write_address(load_address),
    .write_x(load_x),
    .write_y(load_y),
    .write_z(load_z),
    .write_attribute(load_attribute),
    .load_done(load_done)
  );

  // Point banks
  fps_point_store u_point_store (
    .clk(clk),
    .test_enable(scan_en),
    .stall(stall),
    .load_write(load_write),
    .load_address(load_address),
    .load_x(load_x),
    .load_y(load_y),
    .load_z(load_z),
    .load_attribute(load_attribute),
    .read_request(point_read),
    .read_address(point_address),
    .attribute_request(attribute_read),
    .attribute_address(attribute_address),
    .read_x(read_x),
    .read_y(read_y),
    .read_z(read_z),
    .read_attribute(read_attribute)
  );

  // Minimum banks
  logic [LANES*32-1:0] old_minimum;
  logic [LANES*32-1:0] new_minimum;

  fps_min_store u_min_store (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(scan_en),
    .stall(stall),
    .write_set_b(write_set_b),
    .read_request(minimum_read),
    .read_address(minimum_read_address),
    .write_request(minimum_write),
    .write_address(minimum_write_address),
    .write_data(new_minimum),
    .read_data(old_minimum)
  );

  // Distance lanes
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0][16:0] offset_x;
  logic [LANES-1:0][16:0] offset_y;
  logic [LANES-1:0][16:0] offset_z;
  logic [LANES-1:0][15:0] attribute;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fps_distance_lane u_lane (
      .clk(clk),
      .enable(pipeline_enable),
      .sample_enable(sample_enable),
      .query_enable(query_enable),
      .point_x(read_x[16*lane +: 16]),
      .point_y(read_y[16*lane +: 16]),
      .point_z(read_z[16*lane +: 16]),
      .centroid_x(centroid_x[16*(lane/4) +: 16]),
      .centroid_y(centroid_y[16*(lane/4) +: 16]),
      .centroid_z(centroid_z[16*(lane/4) +: 16]),
      .radius_sq(radius_sq[34*(lane/4) +: 34]),
      .present(lane_present[lane]),
      .first_sweep(first_sweep),
      .old_minimum(old_minimum[32*lane +: 32]),
      .minimum(new_minimum[32*lane +: 32]),
      .hit(lane_hit[lane]),
      .offset_x(offset_x[lane]),
      .offset_y(offset_y[lane]),
      .offset_z(offset_z[lane])
    );

    assign attribute[lane] = read_attribute[16*lane +: 16];
  end

  // Argmax tree
  fps_argmax_tree #(
    .LANES(LANES)
  ) u_argmax_tree (
    .clk(clk),
    .core_reset(core_reset),
    .enable(sample_enable),
    .in_valid(argmax_valid),
    .in_last(argmax_last),
    .in_word(argmax_word),
    .minimum(new_minimum),
    .winner_valid(winner_valid),
    .winner_word(winner_word),
    .winner_lane(winner_lane)
  );

  // Compaction and output
  logic record_valid;
  logic [127:0] record_data;

  fps_compaction #(
    .LANES(LANES)
  ) u_compaction (
    .clk(clk),
    .core_reset(core_reset),
    .stall(stall),
    .query_valid(query_valid),
    .query_group(query_group),
    .query_word(query_word),
    .query_last(query_last),
    .query_hit(lane_hit),
    .query_offset_x(offset_x),
    .query_offset_y(offset_y),
    .query_offset_z(offset_z),
    .query_attribute(attribute),
    .buffer_release(buffer_release),
    .record_valid(record_valid),
    .record_data(record_data),
    .compaction_idle(compaction_idle)
  );

  fps_skid_fifo u_skid_fifo (
    .clk(clk),
    .core_reset(core_reset),
    .record_valid(record_valid),
    .record_data(record_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .stall(stall),
    .fifo_empty(fifo_empty)
  );

endmodule
