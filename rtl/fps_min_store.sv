// Minimum store

module fps_min_store (
  input  logic clk,
  input  logic core_reset,
  input  logic test_enable,
  input  logic stall,
  input  logic write_set_b,
  input  logic read_request,
  input  logic [7:0] read_address,
  input  logic write_request,
  input  logic [7:0] write_address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic a_write;
  logic a_enable;
  logic [7:0] a_address;
  logic [511:0] a_data;
  logic b_write;
  logic b_enable;
  logic [7:0] b_address;
  logic [511:0] b_data;

  // Read one set and write the other
  assign a_write = write_request & !write_set_b;
  assign b_write = write_request & write_set_b;
  assign a_enable = (a_write | (read_request & write_set_b)) & !stall;
  assign b_enable = (b_write | (read_request & !write_set_b)) & !stall;
  assign a_address = a_write ? write_address : read_address;
  assign b_address = b_write ? write_address : read_address;

  // Old minimum from the read set
  // Each group selects with a copy of the set flag taken one cycle late and placed beside it. The
  // flag changes with the centroid read, six cycles before the first read of the new sweep.
  for (genvar group = 0; group < 4; group++) begin : g_select
    (* keep *) logic read_set_a;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_set_a <= 1'b0;
      end else begin
        read_set_a <= write_set_b;
      end
    end

    assign read_data[128*group +: 128] = read_set_a ? a_data[128*group +: 128] : b_data[128*group +: 128];
  end

  // Set A, lanes 4g to 4g+3 in bank g
  fps_sram_256x128 u_min_a0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(a_enable),
    .write_enable(a_write),
    .address(a_address),
    .write_data(write_data[127:0]),
    .read_data(a_data[127:0])
  );

  fps_sram_256x128 u_min_a1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(a_enable),
    .write_enable(a_write),
    .address(a_address),
    .write_data(write_data[255:128]),
    .read_data(a_data[255:128])
  );

  fps_sram_256x128 u_min_a2 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(a_enable),
    .write_enable(a_write),
    .address(a_address),
    .write_data(write_data[383:256]),
    .read_data(a_data[383:256])
  );

  fps_sram_256x128 u_min_a3 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(a_enable),
    .write_enable(a_write),
    .address(a_address),
    .write_data(write_data[511:384]),
    .read_data(a_data[511:384])
  );

  // Set B
  fps_sram_256x128 u_min_b0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(b_enable),
    .write_enable(b_write),
    .address(b_address),
    .write_data(write_data[127:0]),
    .read_data(b_data[127:0])
  );

  fps_sram_256x128 u_min_b1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(b_enable),
    .write_enable(b_write),
    .address(b_address),
    .write_data(write_data[255:128]),
    .read_data(b_data[255:128])
  );

  fps_sram_256x128 u_min_b2 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(b_enable),
    .write_enable(b_write),
    .address(b_address),
    .write_data(write_data[383:256]),
    .read_data(b_data[383:256])
  );

  fps_sram_256x128 u_min_b3 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(b_enable),
    .write_enable(b_write),
    .address(b_address),
    .write_data(write_data[511:384]),
    .read_data(b_data[511:384])
  );

endmodule
