// Macro enables by engine phase
module macro_phase_monitor;

  fps_engine_tb bench ();

  localparam int MACROS = 13;
  localparam string NAMES [MACROS] = '{"bank_x", "bank_y", "bank_z", "bank_a",
    "min_a0", "min_a1", "min_a2", "min_a3", "min_b0", "min_b1", "min_b2", "min_b3", "list"};
  localparam string PHASES [4] = '{"idle", "load", "sampling", "query"};

  wire clk = bench.dut.clk;
  wire [1:0] phase = bench.dut.u_control.phase;
  wire [MACROS-1:0] enable = {
    bench.dut.u_control.u_list.u_macro.ce_in,
    bench.dut.u_min_store.u_min_b3.u_macro.ce_in, bench.dut.u_min_store.u_min_b2.u_macro.ce_in,
    bench.dut.u_min_store.u_min_b1.u_macro.ce_in, bench.dut.u_min_store.u_min_b0.u_macro.ce_in,
    bench.dut.u_min_store.u_min_a3.u_macro.ce_in, bench.dut.u_min_store.u_min_a2.u_macro.ce_in,
    bench.dut.u_min_store.u_min_a1.u_macro.ce_in, bench.dut.u_min_store.u_min_a0.u_macro.ce_in,
    bench.dut.u_point_store.u_bank_a.u_macro.ce_in, bench.dut.u_point_store.u_bank_z.u_macro.ce_in,
    bench.dut.u_point_store.u_bank_y.u_macro.ce_in, bench.dut.u_point_store.u_bank_x.u_macro.ce_in};
  wire [MACROS-1:0] write = {
    bench.dut.u_control.u_list.u_macro.we_in,
    bench.dut.u_min_store.u_min_b3.u_macro.we_in, bench.dut.u_min_store.u_min_b2.u_macro.we_in,
    bench.dut.u_min_store.u_min_b1.u_macro.we_in, bench.dut.u_min_store.u_min_b0.u_macro.we_in,
    bench.dut.u_min_store.u_min_a3.u_macro.we_in, bench.dut.u_min_store.u_min_a2.u_macro.we_in,
    bench.dut.u_min_store.u_min_a1.u_macro.we_in, bench.dut.u_min_store.u_min_a0.u_macro.we_in,
    bench.dut.u_point_store.u_bank_a.u_macro.we_in, bench.dut.u_point_store.u_bank_z.u_macro.we_in,
    bench.dut.u_point_store.u_bank_y.u_macro.we_in, bench.dut.u_point_store.u_bank_x.u_macro.we_in};
  wire [MACROS-1:0] gated = {
    bench.dut.u_control.u_list.u_macro.clk,
    bench.dut.u_min_store.u_min_b3.u_macro.clk, bench.dut.u_min_store.u_min_b2.u_macro.clk,
    bench.dut.u_min_store.u_min_b1.u_macro.clk, bench.dut.u_min_store.u_min_b0.u_macro.clk,
    bench.dut.u_min_store.u_min_a3.u_macro.clk, bench.dut.u_min_store.u_min_a2.u_macro.clk,
    bench.dut.u_min_store.u_min_a1.u_macro.clk, bench.dut.u_min_store.u_min_a0.u_macro.clk,
    bench.dut.u_point_store.u_bank_a.u_macro.clk, bench.dut.u_point_store.u_bank_z.u_macro.clk,
    bench.dut.u_point_store.u_bank_y.u_macro.clk, bench.dut.u_point_store.u_bank_x.u_macro.clk};

  longint cycles [5];
  longint enabled [5][MACROS];
  longint writes [5][MACROS];
  longint edges [5][MACROS];
  int at;

  // Count each clk edge under the phase held in the cycle before it; index 4 is an unknown phase
  always @(posedge clk) begin
    at = $isunknown(phase) ? 4 : int'(phase);
    cycles[at]++;
    for (int i = 0; i < MACROS; i++) begin
      if (enable[i] === 1'b1) enabled[at][i]++;
      if (enable[i] === 1'b1 && write[i] === 1'b1) writes[at][i]++;
      if (gated[i] === 1'b1) edges[at][i]++;
    end
  end

  final begin
    $display("PHASES cycles idle %0d load %0d sampling %0d query %0d unknown %0d",
             cycles[0], cycles[1], cycles[2], cycles[3], cycles[4]);
    for (int i = 0; i < MACROS; i++) begin
      for (int p = 0; p < 5; p++) begin
        $display("MACRO %s %s cycles %0d enabled %0d writes %0d edges %0d", NAMES[i],
                 p < 4 ? PHASES[p] : "unknown", cycles[p], enabled[p][i], writes[p][i], edges[p][i]);
      end
    end
  end

endmodule
