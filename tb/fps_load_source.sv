// Load stream source and monitor
`timescale 1ns / 1ps

module fps_load_source (
  input  logic clk,
  input  logic quiet,
  input  logic checking,
  input  longint cycle,
  output logic in_valid,
  output logic [127:0] in_data,
  input  logic in_ready
);
  import fps_tb_pkg::*;

  // Beats waiting to be offered, across jobs
  logic [127:0] beats [$];

  // Percentage of cycles with in_valid low while beats wait
  int gap_percent = 0;

  // Offer junk beats while the queue is empty
  bit offer_junk = 1'b0;

  // Beats that the engine may still take in the current job
  int allowed = 0;

  // Observations of the current job
  longint first_ready_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_ready_time = 0;
  int taken = 0;
  int total_taken = 0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  // Allow the next job to take count beats and restart the observations
  function automatic void arm(int count);
    allowed = count;
    taken = 0;
    first_ready_cycle = -1;
    last_beat_cycle = -1;
  endfunction

  function automatic void disarm();
    allowed = 0;
  endfunction

  function automatic void push(logic [127:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic void clear();
    beats.delete();
    allowed = 0;
  endfunction

  // Drive the stream between edges
  always @(negedge clk) begin
    if (beats.size() > 0 && random_below(100) >= gap_percent) begin
      in_valid <= 1'b1;
      in_data <= beats[0];
    end else if (offer_junk) begin
      in_valid <= 1'b1;
      in_data <= random_wide();
    end else begin
      in_valid <= 1'b0;
      in_data <= random_wide();
    end
  end

  // Check in_ready and take the transferred beats
  always @(posedge clk) begin
    if (checking) begin
      if (quiet && in_ready) begin
        fail("load: in_ready high while the core is in reset");
      end else if (in_ready && allowed == 0) begin
        fail("load: in_ready high outside the load phase of a job");
      end
      if (in_ready && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
        first_ready_time = $realtime;
      end
      if (in_valid && in_ready && allowed > 0) begin
        if (beats.size() == 0) begin
          fail("load: junk beat taken");
        end else begin
          void'(beats.pop_front());
        end
        allowed = allowed - 1;
        taken = taken + 1;
        total_taken = total_taken + 1;
        last_beat_cycle = cycle;
      end
    end
  end

endmodule
