// Clock-domain handshake checker
`timescale 1ns / 1ps

module fps_handshake_check #(
  parameter string NAME = "handshake",
  parameter int WIDTH = 1
) (
  // Source domain
  input logic             source_clock,
  input logic             source_reset,
  input logic             request,
  input logic             acknowledge_seen,
  input logic [WIDTH-1:0] source_data,

  // Destination domain
  input logic             destination_clock,
  input logic             destination_reset,
  input logic             request_seen,
  input logic             acknowledge,
  input logic             load,
  input logic [WIDTH-1:0] copy
);
  import fps_tb_pkg::*;

  // A random start state can give the reset synchronizer's output a pulse of
  // up to two edges, which does not settle the handshake synchronizers. The
  // checks therefore start only when each domain has had a reset of the
  // specification's minimum length, because each side reads the other
  // domain's synchronized signal, which is unknown until that domain's reset.
  localparam int RESET_EDGES = 4;

  // Handshakes completed and copies loaded
  int completed = 0;
  int loads = 0;

  // Source state of the previous cycle
  int             source_reset_edges = 0;
  bit             source_reset_seen = 1'b0;
  bit             source_ready = 1'b0;
  logic           request_last;
  logic           acknowledge_seen_last;
  logic           source_reset_last;
  logic [WIDTH-1:0] source_data_last;

  // Destination state of the previous cycle
  int             destination_reset_edges = 0;
  bit             destination_reset_seen = 1'b0;
  bit             destination_ready = 1'b0;
  logic           request_seen_last;
  logic           acknowledge_last;
  logic           destination_reset_last;
  logic           load_last;
  logic [WIDTH-1:0] copy_last;

  function automatic void violation(string text);
    fail($sformatf("%s handshake: %s", NAME, text));
    $error("%s handshake: %s", NAME, text);
  endfunction

  // Check the source side. Every check compares the cycle that ends at this
  // edge with the one before it.
  always @(posedge source_clock) begin
    if (source_ready && destination_ready) begin
      // Hold the data from the request's rise until the acknowledge is seen
      assert (!(request_last && !acknowledge_seen_last) || source_data === source_data_last)
        else violation($sformatf("data changed from 0x%0h to 0x%0h while the request was high and no acknowledge was seen",
                                 source_data_last, source_data));

      // Raise a request only after the last acknowledge has fallen
      assert (request_last || !request || !acknowledge_seen_last)
        else violation("request rose while the acknowledge was still seen high");

      // Drop a request only once its acknowledge is seen, or in reset
      assert (!request_last || request || acknowledge_seen_last || source_reset_last)
        else violation("request fell before its acknowledge was seen");

      if (request_last && !request && acknowledge_seen_last) begin
        if (completed == 0) begin
          say($sformatf("%s handshake: first one completed", NAME));
        end
        completed <= completed + 1;
      end
    end

    // Note the end of the domain's first full reset
    source_reset_edges <= (source_reset === 1'b1) ? source_reset_edges + 1 : 0;
    if (source_reset === 1'b1 && source_reset_edges >= RESET_EDGES - 1) begin
      source_reset_seen <= 1'b1;
    end
    if (source_reset === 1'b0 && source_reset_seen && !source_ready) begin
      say($sformatf("%s handshake checker: source domain out of its first reset", NAME));
      source_ready <= 1'b1;
    end
    request_last <= request;
    acknowledge_seen_last <= acknowledge_seen;
    source_reset_last <= source_reset;
    source_data_last <= source_data;
  end

  // Check the destination side
  always @(posedge destination_clock) begin
    if (source_ready && destination_ready) begin
      // Load the copy only under a seen request that is not yet acknowledged
      assert (!load || (request_seen && !acknowledge))
        else violation($sformatf("copy loaded with request seen %b and acknowledge %b", request_seen, acknowledge));

      // Change the copy only at a load
      assert (load_last || copy === copy_last)
        else violation($sformatf("copy changed from 0x%0h to 0x%0h without a load", copy_last, copy));

      // Raise the acknowledge only under a seen request
      assert (acknowledge_last || !acknowledge || request_seen_last)
        else violation("acknowledge rose with no request seen");

      // Drop the acknowledge only once the request is seen low, or in reset
      assert (!acknowledge_last || acknowledge || !request_seen_last || destination_reset_last)
        else violation("acknowledge fell while the request was still seen high");

      if (load) begin
        if (loads == 0) begin
          say($sformatf("%s handshake: first copy loaded", NAME));
        end
        loads <= loads + 1;
      end
    end

    // Note the end of the domain's first full reset
    destination_reset_edges <= (destination_reset === 1'b1) ? destination_reset_edges + 1 : 0;
    if (destination_reset === 1'b1 && destination_reset_edges >= RESET_EDGES - 1) begin
      destination_reset_seen <= 1'b1;
    end
    if (destination_reset === 1'b0 && destination_reset_seen && !destination_ready) begin
      say($sformatf("%s handshake checker: destination domain out of its first reset", NAME));
      destination_ready <= 1'b1;
    end
    request_seen_last <= request_seen;
    acknowledge_last <= acknowledge;
    destination_reset_last <= destination_reset;
    load_last <= load;
    copy_last <= copy;
  end

endmodule
