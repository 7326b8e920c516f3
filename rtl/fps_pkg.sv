// Shared constants

package fps_pkg;

  // Job phases, as reported in STATUS
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_LOAD = 2'd1;
  localparam logic [1:0] PHASE_SAMPLE = 2'd2;
  localparam logic [1:0] PHASE_QUERY = 2'd3;

  // Query buffer credits at job start
  localparam logic [1:0] BUFFER_CREDITS = 2'd2;

endpackage
