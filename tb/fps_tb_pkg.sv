// Testbench constants and checks
`timescale 1ns / 1ps

package fps_tb_pkg;

  // Register addresses
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_POINT_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_CENTROID_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_FIRST_INDEX = 8'h03;
  localparam logic [7:0] ADDRESS_RADIUS_SQ = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_LOAD_CYCLES = 8'h09;
  localparam logic [7:0] ADDRESS_SAMPLE_CYCLES = 8'h0A;
  localparam logic [7:0] ADDRESS_QUERY_CYCLES = 8'h0B;
  localparam logic [7:0] ADDRESS_ITERATION_MAX = 8'h0C;
  localparam logic [7:0] ADDRESS_INFO = 8'h0D;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_DROPPED = 4;
  localparam int STATUS_DONE = 5;
  localparam int STATUS_PENDING = 6;
  localparam int STATUS_SNAPSHOT_DROPPED = 7;

  // Job limits and timing rules
  localparam int LANES = 16;
  localparam int GROUP_SIZE = 32;
  localparam int ITERATION_OVERHEAD = 12;
  localparam int SAMPLE_SLACK = 24;
  localparam int PHASE_SUM_SLACK = 4;
  localparam int SNAPSHOT_LATENCY = 16;
  localparam int INFO_VALUE = 16'h0110;

  // Output sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_PATTERN = 2;
  localparam int SINK_AFTER_VALID = 3;
  localparam int SINK_LOW = 4;
  localparam int SINK_SCRIPT = 5;

  int error_count = 0;
  int note_count = 0;

  // Report a failed check
  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    $fflush();
  endfunction

  // Report progress
  function automatic void say(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Width of each readable register, 0 for a register that reads zero
  function automatic int register_width(logic [7:0] address);
    case (address)
      ADDRESS_POINT_COUNT: return 13;
      ADDRESS_CENTROID_COUNT: return 11;
      ADDRESS_FIRST_INDEX: return 12;
      ADDRESS_RADIUS_SQ: return 34;
      ADDRESS_STATUS: return 8;
      ADDRESS_LOAD_CYCLES: return 32;
      ADDRESS_SAMPLE_CYCLES: return 32;
      ADDRESS_QUERY_CYCLES: return 32;
      ADDRESS_ITERATION_MAX: return 32;
      ADDRESS_INFO: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic longint unsigned width_mask(int width);
    if (width >= 64) begin
      return '1;
    end
    return (longint'(1) << width) - 1;
  endfunction

  // Describe a record field by field
  function automatic string record_text(logic [127:0] record);
    return $sformatf("centroid %0d slot %0d pad %0d point %0d offset (%0d, %0d, %0d) attribute 0x%04h upper 0x%09h",
                     record[9:0], record[14:10], record[15], record[27:16],
                     $signed(record[44:28]), $signed(record[61:45]), $signed(record[78:62]),
                     record[94:79], record[127:95]);
  endfunction

  function automatic string status_text(logic [7:0] status);
    return $sformatf("busy %0d phase %0d refused %0d dropped %0d done %0d pending %0d snapshot_dropped %0d",
                     status[0], status[2:1], status[3], status[4], status[5], status[6], status[7]);
  endfunction

  // Packets of a back-to-back sequence
  typedef enum int {
    PACKET_WRITE,
    PACKET_START,
    PACKET_STATUS,
    PACKET_READ
  } packet_kind_t;

  typedef struct {
    packet_kind_t kind;
    logic [7:0] address;
    longint data;
    longint previous;
    bit previous_known;
    int run;
    longint value;
    bit taken;
  } packet_t;

  // Job outcome as seen at the ports and over the ring
  typedef struct {
    longint load_cycles;
    longint sample_cycles;
    longint query_cycles;
    longint iteration_max;
    longint first_ready_cycle;
    longint last_beat_cycle;
    longint first_record_cycle;
    longint last_record_cycle;
    logic [7:0] status;
  } job_result_t;

  // Deterministic random numbers, xorshift64
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Uniform in 0 to limit - 1
  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_next(), random_next()};
  endfunction

endpackage
