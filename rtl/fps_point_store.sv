// Point store

module fps_point_store (
  input  logic clk,
  input  logic test_enable,
  input  logic stall,
  input  logic load_write,
  input  logic [7:0] load_address,
  input  logic [255:0] load_x,
  input  logic [255:0] load_y,
  input  logic [255:0] load_z,
  input  logic [255:0] load_attribute,
  input  logic read_request,
  input  logic [7:0] read_address,
  input  logic attribute_request,
  input  logic [7:0] attribute_address,
  output logic [255:0] read_x,
  output logic [255:0] read_y,
  output logic [255:0] read_z,
  output logic [255:0] read_attribute
);

  logic coordinate_enable;
  logic [7:0] coordinate_address;
  logic attribute_enable;
  logic [7:0] attribute_bank_address;

  // Select the access of each bank
  // Load writes and sweep reads never overlap, and a load never sees a stall.
  assign coordinate_enable = load_write | (read_request & !stall);
  assign coordinate_address = load_write ? load_address : read_address;
  assign attribute_enable = load_write | (attribute_request & !stall);
  assign attribute_bank_address = load_write ? load_address : attribute_address;

  // Coordinate banks
  fps_sram_256x256 u_bank_x (
    .clk(clk),
    .test_enable(test_enable),
    .enable(coordinate_enable),
    .write_enable(load_write),
    .address(coordinate_address),
    .write_data(load_x),
    .read_data(read_x)
  );

  fps_sram_256x256 u_bank_y (
    .clk(clk),
    .test_enable(test_enable),
    .enable(coordinate_enable),
    .write_enable(load_write),
    .address(coordinate_address),
    .write_data(load_y),
    .read_data(read_y)
  );

  fps_sram_256x256 u_bank_z (
    .clk(clk),
    .test_enable(test_enable),
    .enable(coordinate_enable),
    .write_enable(load_write),
    .address(coordinate_address),
    .write_data(load_z),
    .read_data(read_z)
  );

  // Attribute bank, read late in query only
  fps_sram_256x256 u_bank_a (
    .clk(clk),
    .test_enable(test_enable),
    .enable(attribute_enable),
    .write_enable(load_write),
    .address(attribute_bank_address),
    .write_data(load_attribute),
    .read_data(read_attribute)
  );

endmodule
