// Load unit

module fps_load_unit (
  input  logic clk,
  input  logic core_reset,
  input  logic load_start,
  input  logic [12:0] job_points,
  input  logic in_valid,
  input  logic [127:0] in_data,
  output logic in_ready,
  output logic write,
  output logic [7:0] write_address,
  output logic [255:0] write_x,
  output logic [255:0] write_y,
  output logic [255:0] write_z,
  output logic [255:0] write_attribute,
  output logic load_done
);

  logic ready;
  logic [10:0] beat_count;
  logic [10:0] beat_last_index;
  logic last_beat;
  logic transfer;
  logic last_transfer;

  // Index of the last beat, ceil(N / 2) - 1
  assign beat_last_index = 11'((job_points - 13'd1) >> 1);
  assign last_beat = beat_count == beat_last_index;

  // Beat count and ready, driven by in_valid directly
  assign transfer = in_valid & ready;
  assign last_transfer = transfer & last_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
      beat_count <= '0;
    end else if (load_start) begin
      ready <= 1'b1;
      beat_count <= '0;
    end else if (transfer) begin
      ready <= !last_beat;
      beat_count <= beat_count + 11'd1;
    end
  end

  // Ready falls as soon as the domain enters reset
  assign in_ready = ready & !core_reset;

  // Port register for the beat
  // Outside a transfer it takes zeros, which fill the unused lanes of a partial last word. The upper
  // point of the last beat is dropped for an odd N.
  logic [127:0] beat_data;
  logic beat_valid;
  logic beat_last;
  logic [2:0] beat_slot;
  logic keep_upper;

  assign keep_upper = transfer & !(last_beat & job_points[0]);

  always_ff @(posedge clk) begin
    if (ready || beat_valid) begin
      beat_data[63:0] <= in_data[63:0] & {64{transfer}};
      beat_data[127:64] <= in_data[127:64] & {64{keep_upper}};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_slot <= '0;
    end else begin
      beat_valid <= transfer;
      beat_last <= last_transfer;
      beat_slot <= beat_count[2:0];
    end
  end

  // Zero fill after a last beat that leaves the word partial
  logic fill;
  logic [2:0] fill_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill <= 1'b0;
      fill_slot <= '0;
    end else begin
      fill <= beat_valid & beat_last & (beat_slot != 3'd7);
      fill_slot <= beat_slot;
    end
  end

  // Staging register, one slot of two points per beat
  logic [127:0] staging [8];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if ((beat_valid && beat_slot == 3'(slot)) || (fill && fill_slot < 3'(slot))) begin
        staging[slot] <= beat_data;
      end
    end
  end

  // Word write after the eighth beat or the zero fill
  logic write_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write <= (beat_valid & (beat_slot == 3'd7)) | fill;
      write_last <= (beat_valid & beat_last & (beat_slot == 3'd7)) | fill;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || load_start) begin
      write_address <= '0;
    end else if (write) begin
      write_address <= write_address + 8'd1;
    end
  end

  assign load_done = write & write_last;

  // Point 16w + l to lane l of each bank
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      write_x[16*lane +: 16] = staging[lane/2][64*(lane%2) +: 16];
      write_y[16*lane +: 16] = staging[lane/2][64*(lane%2)+16 +: 16];
      write_z[16*lane +: 16] = staging[lane/2][64*(lane%2)+32 +: 16];
      write_attribute[16*lane +: 16] = staging[lane/2][64*(lane%2)+48 +: 16];
    end
  end

endmodule
