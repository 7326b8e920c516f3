// Testbench with handshake checkers
`timescale 1ns / 1ps

// The sign-off bench may not reach inside the engine, so the checkers sit in
// this wrapper around it, which only the project's own runs build.
module fps_handshake_tb;

  // Top testbench, unchanged
  fps_engine_tb bench ();

  // Command handshake, ring to core
  fps_handshake_check #(
    .NAME("command"),
    .WIDTH(70)
  ) command_check (
    .source_clock(bench.ring_clk),
    .source_reset(bench.dut.u_ring_node.ring_reset),
    .request(bench.dut.u_ring_node.command_request),
    .acknowledge_seen(bench.dut.u_ring_node.acknowledge_seen),
    .source_data({bench.dut.u_ring_node.config_points, bench.dut.u_ring_node.config_centroids,
                  bench.dut.u_ring_node.config_first, bench.dut.u_ring_node.config_radius_sq}),
    .destination_clock(bench.clk),
    .destination_reset(bench.dut.u_core_link.core_reset),
    .request_seen(bench.dut.u_core_link.request_seen),
    .acknowledge(bench.dut.u_core_link.command_acknowledge),
    .load(bench.dut.u_core_link.capture_command),
    .copy({bench.dut.u_core_link.command_points, bench.dut.u_core_link.command_centroids,
           bench.dut.u_core_link.command_first, bench.dut.u_core_link.command_radius_sq})
  );

  // Snapshot handshake, core to ring
  fps_handshake_check #(
    .NAME("snapshot"),
    .WIDTH(134)
  ) snapshot_check (
    .source_clock(bench.clk),
    .source_reset(bench.dut.u_core_link.core_reset),
    .request(bench.dut.u_core_link.snapshot_request),
    .acknowledge_seen(bench.dut.u_core_link.acknowledge_seen),
    .source_data({bench.dut.u_core_link.snapshot_status, bench.dut.u_core_link.snapshot_load_cycles,
                  bench.dut.u_core_link.snapshot_sample_cycles, bench.dut.u_core_link.snapshot_query_cycles,
                  bench.dut.u_core_link.snapshot_iteration_max}),
    .destination_clock(bench.ring_clk),
    .destination_reset(bench.dut.u_ring_node.ring_reset),
    .request_seen(bench.dut.u_ring_node.snapshot_seen),
    .acknowledge(bench.dut.u_ring_node.snapshot_acknowledge),
    .load(bench.dut.u_ring_node.snapshot_capture),
    .copy({bench.dut.u_ring_node.held_status, bench.dut.u_ring_node.held_load_cycles,
           bench.dut.u_ring_node.held_sample_cycles, bench.dut.u_ring_node.held_query_cycles,
           bench.dut.u_ring_node.held_iteration_max})
  );

  // STATUS bit 6 at every ring_clk edge against the ring agent's model. A
  // STATUS read shows the bit at its flit 3 only, so this pins the edges at
  // which it rises and falls, after a run over edge L + 7 too. The read data
  // leave one edge after flit 3, so the bit that a read shows is the node's
  // value between its flit 3 edge and the next.
  int pending_edges = 0;

  always @(negedge bench.ring_clk) begin
    int expected;
    logic pending;
    expected = bench.ring.pending_now();
    pending = bench.dut.u_ring_node.command_pending;
    if (expected >= 0 && pending !== expected[0]) begin
      fps_tb_pkg::fail($sformatf("ring: bit 6 is %b after the last edge, the command handshake gives %0d", pending,
                                 expected));
    end
    if (expected >= 0 && pending_edges == 0) begin
      fps_tb_pkg::say("bit 6 checker: first edge judged");
    end
    pending_edges = pending_edges + (expected >= 0 ? 1 : 0);
  end

endmodule
