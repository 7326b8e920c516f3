// Distance lane

module fps_distance_lane (
  input  logic clk,
  input  logic enable,
  input  logic sample_enable,
  input  logic query_enable,
  input  logic [15:0] point_x,
  input  logic [15:0] point_y,
  input  logic [15:0] point_z,
  input  logic [15:0] centroid_x,
  input  logic [15:0] centroid_y,
  input  logic [15:0] centroid_z,
  input  logic [33:0] radius_sq,
  input  logic present,
  input  logic first_sweep,
  input  logic [31:0] old_minimum,
  output logic [31:0] minimum,
  output logic hit,
  output logic [16:0] offset_x,
  output logic [16:0] offset_y,
  output logic [16:0] offset_z
);

  // Full adder on whole vectors
  function automatic logic [67:0] carry_save(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Square of a magnitude below 2^16 as a carry-save pair
  // Rows that share no column are packed into one of nine tracks, the most that any column needs,
  // so four levels of full adders remain. Every partial sum stays below 2^32, so 32 bits lose nothing.
  function automatic logic [63:0] square(input logic [15:0] magnitude);
    logic [33:0] row [16];
    logic [33:0] track [9];
    logic [33:0] level_one [6];
    logic [33:0] level_two [4];
    logic [33:0] level_three [3];
    logic [67:0] pair;

    // Rows of the symmetric square
    for (int i = 0; i < 16; i++) begin
      row[i] = '0;
      row[i][2*i] = magnitude[i];
      for (int j = i + 1; j < 16; j++) begin
        row[i][i+j+1] = magnitude[i] & magnitude[j];
      end
    end

    // Tracks, row i spanning columns 2i to i+16
    track[0] = row[0] | row[9] | row[13] | row[15];
    track[1] = row[1] | row[10] | row[14];
    track[2] = row[2] | row[11];
    track[3] = row[3] | row[12];
    for (int k = 4; k < 9; k++) begin
      track[k] = row[k];
    end

    // Reduce nine tracks to two
    for (int k = 0; k < 3; k++) begin
      pair = carry_save(track[3*k], track[3*k+1], track[3*k+2]);
      level_one[2*k] = pair[33:0];
      level_one[2*k+1] = pair[67:34];
    end
    for (int k = 0; k < 2; k++) begin
      pair = carry_save(level_one[3*k], level_one[3*k+1], level_one[3*k+2]);
      level_two[2*k] = pair[33:0];
      level_two[2*k+1] = pair[67:34];
    end
    pair = carry_save(level_two[0], level_two[1], level_two[2]);
    level_three[0] = pair[33:0];
    level_three[1] = pair[67:34];
    level_three[2] = level_two[3];
    pair = carry_save(level_three[0], level_three[1], level_three[2]);
    return {pair[65:34], pair[31:0]};
  endfunction

  // Stage 2, lane input
  logic [15:0] input_x;
  logic [15:0] input_y;
  logic [15:0] input_z;

  always_ff @(posedge clk) begin
    if (enable) begin
      input_x <= point_x;
      input_y <= point_y;
      input_z <= point_z;
    end
  end

  // Stage 3, differences as sign and one's complement
  // A negative difference d is held as ~d, which is |d| - 1, so the square needs no incrementer.
  logic [16:0] difference_x;
  logic [16:0] difference_y;
  logic [16:0] difference_z;
  logic [16:0] folded_x;
  logic [16:0] folded_y;
  logic [16:0] folded_z;

  assign difference_x = {input_x[15], input_x} - {centroid_x[15], centroid_x};
  assign difference_y = {input_y[15], input_y} - {centroid_y[15], centroid_y};
  assign difference_z = {input_z[15], input_z} - {centroid_z[15], centroid_z};

  always_ff @(posedge clk) begin
    if (enable) begin
      folded_x <= {difference_x[16], difference_x[15:0] ^ {16{difference_x[16]}}};
      folded_y <= {difference_y[16], difference_y[15:0] ^ {16{difference_y[16]}}};
      folded_z <= {difference_z[16], difference_z[15:0] ^ {16{difference_z[16]}}};
    end
  end

  // Stage 4, squares of the folded magnitudes in carry-save form
  logic [63:0] square_x;
  logic [63:0] square_y;
  logic [63:0] square_z;
  logic [50:0] folded_four;

  always_ff @(posedge clk) begin
    if (enable) begin
      square_x <= square(folded_x[15:0]);
      square_y <= square(folded_y[15:0]);
      square_z <= square(folded_z[15:0]);
      folded_four <= {folded_z, folded_y, folded_x};
    end
  end

  // Correct each folded square to the true one
  // With m = o + 1 for a negative difference, m^2 = o^2 + 2o + 1.
  logic [33:0] correction_x;
  logic [33:0] correction_y;
  logic [33:0] correction_z;

  assign correction_x = {17'd0, folded_four[15:0] & {16{folded_four[16]}}, folded_four[16]};
  assign correction_y = {17'd0, folded_four[32:17] & {16{folded_four[33]}}, folded_four[33]};
  assign correction_z = {17'd0, folded_four[49:34] & {16{folded_four[50]}}, folded_four[50]};

  // Stage 5, carry-save sum of the squares and corrections
  logic [67:0] level_one [3];
  logic [67:0] level_two [2];
  logic [67:0] level_three;
  logic [67:0] level_four;
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;

  assign level_one[0] = carry_save({2'd0, square_x[31:0]}, {2'd0, square_x[63:32]}, correction_x);
  assign level_one[1] = carry_save({2'd0, square_y[31:0]}, {2'd0, square_y[63:32]}, correction_y);
  assign level_one[2] = carry_save({2'd0, square_z[31:0]}, {2'd0, square_z[63:32]}, correction_z);
  assign level_two[0] = carry_save(level_one[0][33:0], level_one[0][67:34], level_one[1][33:0]);
  assign level_two[1] = carry_save(level_one[1][67:34], level_one[2][33:0], level_one[2][67:34]);
  assign level_three = carry_save(level_two[0][33:0], level_two[0][67:34], level_two[1][33:0]);
  assign level_four = carry_save(level_three[33:0], level_three[67:34], level_two[1][67:34]);

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum <= level_four[33:0];
      partial_carry <= level_four[67:34];
    end
  end

  // Stage 6, exact squared distance
  logic [33:0] distance;

  always_ff @(posedge clk) begin
    if (enable) begin
      distance <= partial_sum + partial_carry;
    end
  end

  // Stage 7, minimum and radius compare
  // A distance of 2^32 or more never wins against an old minimum, and saturates to all ones in
  // the first sweep, so no separate saturation is needed. Absent lanes keep zero, which never wins.
  logic overflow;
  logic below_old;
  logic take_distance;
  logic take_old;
  logic take_ones;

  assign overflow = |distance[33:32];
  assign below_old = distance < {2'd0, old_minimum};
  assign take_distance = present & (first_sweep ? !overflow : below_old);
  assign take_old = present & !first_sweep & !below_old;
  assign take_ones = present & first_sweep & overflow;

  always_ff @(posedge clk) begin
    if (sample_enable) begin
      minimum <= ({32{take_distance}} & distance[31:0]) | ({32{take_old}} & old_minimum) | {32{take_ones}};
    end
  end

  always_ff @(posedge clk) begin
    if (query_enable) begin
      hit <= present & (distance <= radius_sq);
    end
  end

  // Offsets, unfolded and carried to stage 7 in query only
  logic [50:0] offset_five;
  logic [50:0] offset_six;

  always_ff @(posedge clk) begin
    if (query_enable) begin
      offset_five[16:0] <= {folded_four[16], folded_four[15:0] ^ {16{folded_four[16]}}};
      offset_five[33:17] <= {folded_four[33], folded_four[32:17] ^ {16{folded_four[33]}}};
      offset_five[50:34] <= {folded_four[50], folded_four[49:34] ^ {16{folded_four[50]}}};
      offset_six <= offset_five;
      {offset_z, offset_y, offset_x} <= offset_six;
    end
  end

endmodule
