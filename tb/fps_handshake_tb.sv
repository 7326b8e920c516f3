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

  // Bit 6, bits 5:0 and bit 7 of the agent's handshake model against the
  // node at every ring_clk edge out of reset, where the model states them
  longint model_edges = 0;
  longint model_free = 0;
  int model_misses = 0;

  always @(posedge bench.ring_clk) begin
    #0.002;
    if (bench.ring.model_started && !bench.dut.u_ring_node.ring_reset) begin
      model_edges++;
      if (bench.ring.pending_now() < 0) begin
        model_free++;
      end else if (bench.ring.pending_now() != int'(bench.dut.u_ring_node.command_pending)) begin
        model_misses++;
        fps_tb_pkg::fail($sformatf("handshake model: bit 6 %0d at ring edge %0d, the node holds %0d",
                                   bench.ring.pending_now(), bench.ring.ring_edge,
                                   bench.dut.u_ring_node.command_pending));
      end
      if (bench.ring.held_known[0] && bench.ring.held_known[1] && bench.ring.held_status[0] == bench.ring.held_status[1]
          && bench.ring.held_status[0] != bench.dut.u_ring_node.held_status) begin
        model_misses++;
        fps_tb_pkg::fail($sformatf("handshake model: bits 5:0 0x%02h at ring edge %0d, the node holds 0x%02h",
                                   bench.ring.held_status[0], bench.ring.ring_edge, bench.dut.u_ring_node.held_status));
      end
      if (bench.ring.snapshot_dropped[0] == bench.ring.snapshot_dropped[1]
          && bench.ring.snapshot_dropped[0] != bench.dut.u_ring_node.snapshot_dropped) begin
        model_misses++;
        fps_tb_pkg::fail($sformatf("handshake model: bit 7 %0d at ring edge %0d, the node holds %0d",
                                   bench.ring.snapshot_dropped[0], bench.ring.ring_edge,
                                   bench.dut.u_ring_node.snapshot_dropped));
      end
      if (model_edges % 5000 == 0) begin
        fps_tb_pkg::say($sformatf("handshake model: %0d ring edges compared with the node, bit 6 free at %0d",
                                  model_edges, model_free));
      end
    end
  end

endmodule
