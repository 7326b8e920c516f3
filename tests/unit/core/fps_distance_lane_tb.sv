// Distance lane testbench

module fps_distance_lane_tb;

  localparam int TRANSFERS = 20000;

  logic clk = 1'b0;
  logic enable;
  logic sampling;
  logic sample_enable;
  logic query_enable;
  logic [15:0] point_x;
  logic [15:0] point_y;
  logic [15:0] point_z;
  logic [15:0] centroid_x;
  logic [15:0] centroid_y;
  logic [15:0] centroid_z;
  logic [33:0] radius_sq;
  logic present;
  logic first_sweep;
  logic [31:0] old_minimum;
  logic [31:0] minimum;
  logic hit;
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic [16:0] offset_z;

  assign sample_enable = enable & sampling;
  assign query_enable = enable & !sampling;

  fps_distance_lane u_lane (
    .clk(clk),
    .enable(enable),
    .sample_enable(sample_enable),
    .query_enable(query_enable),
    .point_x(point_x),
    .point_y(point_y),
    .point_z(point_z),
    .centroid_x(centroid_x),
    .centroid_y(centroid_y),
    .centroid_z(centroid_z),
    .radius_sq(radius_sq),
    .present(present),
    .first_sweep(first_sweep),
    .old_minimum(old_minimum),
    .minimum(minimum),
    .hit(hit),
    .offset_x(offset_x),
    .offset_y(offset_y),
    .offset_z(offset_z)
  );

  always #5 clk = !clk;

  // Inputs seen at each advancing edge
  logic [15:0] seen_point [TRANSFERS][3];
  logic [15:0] seen_centroid [TRANSFERS][3];
  logic [33:0] seen_radius [TRANSFERS];
  logic seen_present [TRANSFERS];
  logic seen_first [TRANSFERS];
  logic [31:0] seen_old [TRANSFERS];
  logic seen_sampling [TRANSFERS];

  int errors = 0;
  int checked_minimum = 0;
  int checked_query = 0;
  int overflow_seen = 0;
  int hits_seen = 0;

  // Pick a coordinate, often at the extremes
  function automatic logic [15:0] coordinate();
    case ($urandom_range(0, 5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(0, 15)) - 8);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic longint signed difference(input logic [15:0] point, input logic [15:0] centroid);
    return longint'(signed'(point)) - longint'(signed'(centroid));
  endfunction

  // Check the stage 7 result of the word taken n advances ago
  task automatic check(input int n, input int k);
    longint signed dx;
    longint signed dy;
    longint signed dz;
    longint unsigned distance;
    longint unsigned saturated;
    logic [31:0] expected_minimum;
    logic expected_hit;
    logic query_path;

    dx = difference(seen_point[n][0], seen_centroid[n+1][0]);
    dy = difference(seen_point[n][1], seen_centroid[n+1][1]);
    dz = difference(seen_point[n][2], seen_centroid[n+1][2]);
    distance = longint'(dx * dx + dy * dy + dz * dz);
    saturated = distance > 64'hffffffff ? 64'hffffffff : distance;
    if (distance > 64'hffffffff) begin
      overflow_seen++;
    end

    if (seen_sampling[k]) begin
      if (!seen_present[k]) begin
        expected_minimum = 32'd0;
      end else if (seen_first[k]) begin
        expected_minimum = 32'(saturated);
      end else begin
        expected_minimum = saturated < longint'(seen_old[k]) ? 32'(saturated) : seen_old[k];
      end
      if (minimum !== expected_minimum) begin
        $display("ERROR word %0d: minimum %h, expected %h (distance %0d, old %h, first %0d, present %0d)", n, minimum, expected_minimum, distance, seen_old[k], seen_first[k], seen_present[k]);
        errors++;
      end
      checked_minimum++;
    end

    // Offsets travel only while every stage from 4 on is in query
    query_path = 1'b1;
    for (int stage = n + 2; stage <= k; stage++) begin
      query_path &= !seen_sampling[stage];
    end
    if (query_path) begin
      expected_hit = seen_present[k] && distance <= longint'(seen_radius[k]);
      if (expected_hit) begin
        hits_seen++;
      end
      if (hit !== expected_hit) begin
        $display("ERROR word %0d: hit %0d, expected %0d (distance %0d, radius %0d)", n, hit, expected_hit, distance, seen_radius[k]);
        errors++;
      end
      if (offset_x !== 17'(dx) || offset_y !== 17'(dy) || offset_z !== 17'(dz)) begin
        $display("ERROR word %0d: offsets %h %h %h, expected %h %h %h", n, offset_x, offset_y, offset_z, 17'(dx), 17'(dy), 17'(dz));
        errors++;
      end
      checked_query++;
    end
  endtask

  initial begin
    int advances;
    int phase_length;

    advances = 0;
    enable = 1'b0;
    sampling = 1'b1;
    phase_length = 0;
    $display("distance lane: %0d words", TRANSFERS - 8);

    while (advances < TRANSFERS - 2) begin
      // Drive fresh inputs away from the edge
      @(negedge clk);
      enable = $urandom_range(0, 3) != 0;
      if (phase_length == 0) begin
        sampling = !sampling;
        phase_length = $urandom_range(20, 400);
      end
      phase_length--;
      point_x = coordinate();
      point_y = coordinate();
      point_z = coordinate();
      if ($urandom_range(0, 7) == 0) begin
        centroid_x = coordinate();
        centroid_y = coordinate();
        centroid_z = coordinate();
      end
      case ($urandom_range(0, 3))
        0: radius_sq = 34'($urandom_range(0, 1000));
        1: radius_sq = 34'h3_ffff_ffff;
        default: radius_sq = {2'($urandom), 32'($urandom)} >> $urandom_range(0, 20);
      endcase
      present = $urandom_range(0, 7) != 0;
      first_sweep = $urandom_range(0, 3) == 0;
      old_minimum = $urandom_range(0, 1) ? 32'($urandom) : 32'($urandom) >> $urandom_range(0, 31);

      // Record what the edge takes
      @(posedge clk);
      if (enable) begin
        seen_point[advances] = '{point_x, point_y, point_z};
        seen_centroid[advances] = '{centroid_x, centroid_y, centroid_z};
        seen_radius[advances] = radius_sq;
        seen_present[advances] = present;
        seen_first[advances] = first_sweep;
        seen_old[advances] = old_minimum;
        seen_sampling[advances] = sampling;
        #1;
        if (advances >= 5) begin
          check(advances - 5, advances);
        end
        advances++;
      end
    end

    $display("distance lane: %0d minima and %0d query results checked, %0d saturated, %0d hits", checked_minimum, checked_query, overflow_seen, hits_seen);
    if (errors != 0 || checked_minimum == 0 || checked_query == 0 || overflow_seen == 0 || hits_seen == 0) begin
      $display("FAIL distance lane: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS distance lane");
    $finish;
  end

endmodule
