// Engine smoke testbench

module fps_engine_smoke_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_ready;
  logic [31:0] scan_out;

  fps_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // Core clock of 728 ps, ring clock of 10 ns
  always #0.364 clk = !clk;
  always #5 ring_clk = !ring_clk;

  int errors = 0;

  // Cloud and reference
  logic signed [15:0] cloud_x [4096];
  logic signed [15:0] cloud_y [4096];
  logic signed [15:0] cloud_z [4096];
  logic [15:0] cloud_attribute [4096];
  int reference [1024];

  function automatic longint distance(input int a, input int b);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'(cloud_x[a]) - longint'(cloud_x[b]);
    dy = longint'(cloud_y[a]) - longint'(cloud_y[b]);
    dz = longint'(cloud_z[a]) - longint'(cloud_z[b]);
    return dx * dx + dy * dy + dz * dz;
  endfunction

  task automatic sample_reference(input int points, input int centroids, input int first);
    longint minimum [4096];
    longint best;
    longint candidate;
    int best_index;
    for (int index = 0; index < points; index++) begin
      minimum[index] = 64'hffffffff;
    end
    reference[0] = first;
    for (int k = 1; k < centroids; k++) begin
      best = -1;
      best_index = 0;
      for (int index = 0; index < points; index++) begin
        candidate = distance(index, reference[k-1]);
        if (candidate > 64'hffffffff) begin
          candidate = 64'hffffffff;
        end
        if (candidate < minimum[index]) begin
          minimum[index] = candidate;
        end
        if (minimum[index] > best) begin
          best = minimum[index];
          best_index = index;
        end
      end
      reference[k] = best_index;
    end
  endtask

  // Expected record of a group and slot
  function automatic logic [127:0] expected_record(input int group, input int slot, input int points, input longint radius);
    int centroid;
    int hits [$];
    int index;
    logic pad;
    logic [127:0] record;
    centroid = reference[group];
    for (int point = 0; point < points && hits.size() < 32; point++) begin
      if (distance(point, centroid) <= radius) begin
        hits.push_back(point);
      end
    end
    pad = slot >= hits.size();
    index = pad ? hits[0] : hits[slot];
    record = '0;
    record[9:0] = 10'(group);
    record[14:10] = 5'(slot);
    record[15] = pad;
    record[27:16] = 12'(index);
    record[44:28] = 17'(int'(cloud_x[index]) - int'(cloud_x[centroid]));
    record[61:45] = 17'(int'(cloud_y[index]) - int'(cloud_y[centroid]));
    record[78:62] = 17'(int'(cloud_z[index]) - int'(cloud_z[centroid]));
    record[94:79] = cloud_attribute[index];
    return record;
  endfunction

  // Send one packet on the ring and return the data flits that come back
  task automatic ring_packet(input logic write, input logic [7:0] address, input logic [39:0] data, output logic [39:0] returned);
    logic [7:0] flits [8];
    int seen;
    flits[0] = 8'h00;
    flits[1] = {4'd8, 3'd0, write};
    flits[2] = address;
    for (int k = 0; k < 5; k++) begin
      flits[3+k] = data[8*k +: 8];
    end
    seen = 0;
    returned = '0;
    for (int k = 0; k < 10; k++) begin
      @(negedge ring_clk);
      ring_in_valid = k < 8;
      ring_in_data = k < 8 ? flits[k] : 8'h00;
      // Output follows the input by one ring cycle
      if (ring_out_valid) begin
        if (seen >= 3 && seen < 8) begin
          returned[8*(seen-3) +: 8] = ring_out_data;
        end
        seen++;
      end
    end
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [39:0] data);
    logic [39:0] unused;
    ring_packet(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [39:0] data);
    ring_packet(1'b0, address, 40'd0, data);
  endtask

  // Load source and record sink
  int ready_mode;
  int records_seen;
  int cycle = 0;
  int ready_cycle;
  int last_transfer_cycle;

  // Count core cycles and note where a job starts and ends at the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_ready && ready_cycle < 0) begin
      ready_cycle <= cycle;
    end
    if (out_valid && out_ready) begin
      last_transfer_cycle <= cycle;
    end
  end

  task automatic load_cloud(input int points);
    int beats;
    int beat;
    beats = (points + 1) / 2;
    beat = 0;
    while (beat < beats) begin
      @(negedge clk);
      in_valid = $urandom_range(0, 3) != 0;
      in_data[63:0] = {cloud_attribute[2*beat], cloud_z[2*beat], cloud_y[2*beat], cloud_x[2*beat]};
      if (2 * beat + 1 < points) begin
        in_data[127:64] = {cloud_attribute[2*beat+1], cloud_z[2*beat+1], cloud_y[2*beat+1], cloud_x[2*beat+1]};
      end else begin
        in_data[127:64] = {4{16'($urandom)}};
      end
      @(posedge clk);
      if (in_valid && in_ready) begin
        beat++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic collect_records(input int points, input int centroids, input longint radius);
    logic [127:0] expected;
    records_seen = 0;
    while (records_seen < 32 * centroids) begin
      @(negedge clk);
      case (ready_mode)
        0: out_ready = 1'b1;
        1: out_ready = $urandom_range(0, 2) == 0;
        default: out_ready = out_valid && $urandom_range(0, 1) == 0;
      endcase
      @(posedge clk);
      if (out_valid && out_ready) begin
        expected = expected_record(records_seen / 32, records_seen % 32, points, radius);
        if (out_data !== expected) begin
          $display("ERROR record %0d: %h, expected %h", records_seen, out_data, expected);
          errors++;
        end
        records_seen++;
      end
    end
    @(negedge clk);
    out_ready = 1'b0;
  endtask

  // One job over the ports
  task automatic run_job(input int points, input int centroids, input int first, input longint radius, input int mode);
    logic [39:0] value;
    logic [39:0] phase_sum;
    int words;
    words = (points + 15) / 16;
    ready_mode = mode;
    $display("smoke: N=%0d M=%0d first=%0d, sink mode %0d", points, centroids, first, mode);
    for (int index = 0; index < points; index++) begin
      cloud_x[index] = 16'(int'($urandom_range(0, 4000)) - 2000);
      cloud_y[index] = 16'(int'($urandom_range(0, 4000)) - 2000);
      cloud_z[index] = 16'(int'($urandom_range(0, 600)) - 300);
      cloud_attribute[index] = 16'($urandom);
    end
    sample_reference(points, centroids, first);

    // Configure and start
    ready_cycle = -1;
    ring_write(8'h01, 40'(points));
    ring_write(8'h02, 40'(centroids));
    ring_write(8'h03, 40'(first));
    ring_write(8'h04, 40'(radius));
    ring_read(8'h01, value);
    if (value != 40'(points)) begin
      $display("ERROR POINT_COUNT reads %0d", value);
      errors++;
    end
    ring_write(8'h00, 40'd1);

    fork
      load_cloud(points);
      collect_records(points, centroids, radius);
    join
    $display("smoke: %0d records checked", records_seen);

    // Status and counters, after the snapshot has caught up
    repeat (40) @(negedge ring_clk);
    ring_read(8'h08, value);
    if (value[7:0] != 8'h20) begin
      $display("ERROR STATUS %h, expected done and idle", value[7:0]);
      errors++;
    end
    ring_read(8'h0c, value);
    $display("smoke: ITERATION_MAX %0d", value);
    if (value != 40'(centroids > 1 ? words + 12 : 0)) begin
      $display("ERROR ITERATION_MAX %0d, expected %0d", value, words + 12);
      errors++;
    end
    ring_read(8'h0a, value);
    $display("smoke: SAMPLE_CYCLES %0d", value);
    if (value != 40'(3 + (centroids - 1) * (words + 12))) begin
      $display("ERROR SAMPLE_CYCLES %0d", value);
      errors++;
    end
    phase_sum = value;
    ring_read(8'h09, value);
    $display("smoke: LOAD_CYCLES %0d", value);
    phase_sum += value;
    ring_read(8'h0b, value);
    $display("smoke: QUERY_CYCLES %0d", value);
    phase_sum += value;

    // Phase counters span the job as seen at the ports
    $display("smoke: phases add up to %0d cycles, %0d seen from in_ready to the last record", phase_sum, last_transfer_cycle - ready_cycle + 1);
    if (phase_sum != 40'(last_transfer_cycle - ready_cycle + 1)) begin
      $display("ERROR phase counters do not span the job");
      errors++;
    end
    ring_read(8'h0d, value);
    if (value != 40'h0110) begin
      $display("ERROR INFO %h", value);
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    run_job(300, 12, 17, 64'd400000, 1);
    run_job(4096, 3, 4000, 64'd2000000, 0);
    run_job(33, 5, 32, 64'd3000000, 2);

    if (scan_out !== 32'd0) begin
      $display("ERROR scan_out not tied low");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL engine smoke: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS engine smoke");
    $finish;
  end

endmodule
