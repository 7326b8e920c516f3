// Reset synchronizer

module fps_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the reset pin
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Bypass the flops in scan shift
  assign reset = scan_mode ? !reset_n_in : !second_stage;

endmodule
