// Reset edge tracker for one clock domain
`timescale 1ns / 1ps

module fps_reset_watch (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic quiet,
  output logic cleared,
  output logic checking,
  output longint cycle
);

  // Reset input sampled low at the last three edges, newest first
  logic [2:0] history = '0;
  logic started = 1'b0;
  longint edges = 0;

  // The synchronized reset is active at edge e when the pin was low at e - 2,
  // so the registers are cleared at that edge and the ready and valid outputs
  // are low when sampled at e (edges A + 2 to B + 2 of the specification).
  // With scan_mode high the pin clears the registers at the edge itself and
  // masks the outputs while it is low, so the outputs are low when sampled at
  // edges A to B.
  assign cleared = scan_mode ? !reset_n : history[1];
  assign quiet = scan_mode ? history[0] | !reset_n : history[1] | history[2];

  // Judge nothing before the first reset reaches the logic
  assign checking = started | history[1];
  assign cycle = edges;

  always @(posedge clock) begin
    history <= {history[1:0], !reset_n};
    edges <= edges + 1;
    if (history[1]) begin
      started <= 1'b1;
    end
  end

endmodule
