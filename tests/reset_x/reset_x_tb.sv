// Control outputs after reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.3635;
  localparam real RING_HALF = 5.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [31:0] scan_out;

  fps_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .in_valid(1'b0),
    .in_data(128'd0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // Unrelated clocks, the ring clock starting a third of a period late
  always #(CORE_HALF) clk = ~clk;
  initial begin
    #(RING_HALF / 3.0);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int core_edges;
  int ring_edges;
  int checks;
  int unknown;
  bit no_reset;

  // Count the edges that sample each reset low
  always @(posedge clk) if (!rst_n) core_edges++;
  always @(posedge ring_clk) if (!ring_rst_n) ring_edges++;

  // Core outputs: known from the second edge with the reset sampled low
  always @(negedge clk) begin
    if (core_edges >= 2) begin
      checks++;
      if ($isunknown({in_ready, out_valid})) begin
        unknown++;
        if (unknown <= 10) $display("reset x: in_ready %b out_valid %b unknown at %t", in_ready, out_valid, $time);
      end
    end
  end

  // Ring output, likewise
  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      checks++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) $display("reset x: ring_out_valid unknown at %t", $time);
      end
    end
  end

  initial begin
    // A run without reset shows what the check catches
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      $display("reset x: resets held high, as a check of the check");
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_edges = 2;
      ring_edges = 2;
    end

    // Both resets for the minimum length of the ring reset, which covers the core's
    $display("reset x: both resets low for %0d ring cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES + 1) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Run idle after reset
    repeat (RUN_CORE_CYCLES) @(posedge clk);
    repeat (4) @(posedge ring_clk);

    $display("reset x: %0d output samples, %0d unknown", checks, unknown);
    $display("FIGURE reset_unknown_samples %0d", unknown);
    if (checks == 0 || unknown != 0) begin
      $error("reset x: FAIL");
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
