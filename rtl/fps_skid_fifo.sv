// Output skid FIFO

module fps_skid_fifo (
  input  logic         clk,
  input  logic         core_reset,

  // Write side, frozen by stall in the compaction unit
  input  logic         record_valid,
  input  logic [127:0] record_data,

  // Output stream
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  // Pipeline hold and drain status
  output logic         stall,
  output logic         fifo_empty
);

  // Record bits above the attribute are always zero and are not stored
  localparam int STORED_BITS = 95;
  localparam int DEPTH = 4;

  logic [STORED_BITS-1:0] entry [DEPTH];
  logic [1:0]             write_pointer;
  logic [DEPTH-1:0]       read_select;
  logic [STORED_BITS-1:0] read_data;
  logic [2:0]             occupancy;
  logic [2:0]             next_occupancy;
  logic                   valid_register;
  logic                   stall_register;
  logic                   take;
  logic                   send;

  assign take = record_valid;
  assign send = out_valid && out_ready;
  assign next_occupancy = occupancy + 3'(take) - 3'(send);

  // Write an entry
  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= record_data[STORED_BITS-1:0];
    end
  end

  // Move the pointers, reading on the raw ready. The read pointer is one-hot,
  // so that out_data leaves the entries through a single AND-OR level.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_select <= DEPTH'(1);
      occupancy <= 3'd0;
      valid_register <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(take);
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupancy <= next_occupancy;
      valid_register <= next_occupancy != 3'd0;
    end
  end

  // Read the head entry
  always_comb begin
    read_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_data = read_data | ({STORED_BITS{read_select[index]}} & entry[index]);
    end
  end

  // Hold the pipeline while the sink refuses and a record is held or arriving
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_register <= 1'b0;
    end else begin
      stall_register <= !out_ready && (occupancy != 3'd0 || take);
    end
  end

  assign out_valid = valid_register && !core_reset;
  assign out_data = {33'd0, read_data};
  assign stall = stall_register;
  assign fifo_empty = occupancy == 3'd0;

endmodule
