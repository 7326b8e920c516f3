// Scan shift test of the final netlist
`timescale 1ns/1ps

module scan_tb;

  // Chain lengths and polarities of the routed layout
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  fps_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .in_valid(1'b0),
    .in_data(128'd0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks in phase at 100 MHz
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  bit pattern [CHAINS][SHIFTS];
  int checked;
  int mismatches;
  int unknown;

  initial begin
    // Draw the pattern
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < SHIFTS; c++) begin
        pattern[k][c] = bit'($urandom_range(1));
      end
      scan_in[k] = pattern[k][0];
    end
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, LONGEST, SHIFTS);

    // Shift, and read each bit after its chain's length
    // The bit that enters before edge c leaves after edge c + LENGTH - 1.
    for (int c = 1; c < SHIFTS; c++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int entered;
        entered = c - LENGTH[k];
        if (entered >= 0) begin
          checked++;
          if ($isunknown(scan_out[k])) begin
            unknown++;
            if (unknown <= 10) $display("scan shift: chain %0d unknown at cycle %0d", k, c);
          end else if (scan_out[k] !== (pattern[k][entered] ^ INVERTS[k])) begin
            mismatches++;
            if (mismatches <= 10) $display("scan shift: chain %0d wrong at cycle %0d", k, c);
          end
        end
        scan_in[k] = pattern[k][c];
      end
      if (c % 256 == 0) $display("scan shift: cycle %0d, %0d bits read", c, checked);
    end

    $display("scan shift: %0d bits read, %0d wrong, %0d unknown", checked, mismatches, unknown);
    $display("FIGURE scan_bits_read %0d", checked);
    $display("FIGURE scan_bits_wrong %0d", mismatches + unknown);
    if (checked == 0 || mismatches != 0 || unknown != 0) begin
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
