// Minimum bank wrapper

module fps_sram_256x128 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // Clock the macro only in a cycle with an access
  fps_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(gated_clk),
    .ce_in(enable)
  );

endmodule
