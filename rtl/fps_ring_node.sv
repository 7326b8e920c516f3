// Register ring node

module fps_ring_node #(
  parameter int LANES = 16
) (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Command handshake
  output logic        command_request,
  input  logic        command_acknowledge,
  output logic [12:0] config_points,
  output logic [10:0] config_centroids,
  output logic [11:0] config_first,
  output logic [33:0] config_radius_sq,

  // Snapshot handshake
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [5:0]  snapshot_status,
  input  logic [31:0] snapshot_load_cycles,
  input  logic [31:0] snapshot_sample_cycles,
  input  logic [31:0] snapshot_query_cycles,
  input  logic [31:0] snapshot_iteration_max
);

  // Register map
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
  localparam logic [15:0] INFO_VALUE = {8'd1, 3'd0, 5'(LANES)};

  // Packet framing
  localparam logic [3:0] PACKET_LENGTH = 4'd8;
  localparam logic [3:0] LENGTH_LIMIT = 4'd15;

  // Run state
  logic        in_run;
  logic        run_forwarded;
  logic [3:0]  run_length;
  logic        route_taken;
  logic [3:0]  header_length;
  logic        header_write;
  logic [7:0]  register_address;
  logic [33:0] write_data;

  // Port registers
  logic        in_valid_register;
  logic [7:0]  in_data_register;
  logic        out_valid_register;
  logic [7:0]  out_data_register;

  // Handshake state
  logic        acknowledge_seen;
  logic        snapshot_seen;
  logic        command_pending;
  logic        snapshot_dropped;
  logic        discard_check;
  logic        snapshot_capture;

  // Snapshot held for reads
  logic [5:0]  held_status;
  logic [31:0] held_load_cycles;
  logic [31:0] held_sample_cycles;
  logic [31:0] held_query_cycles;
  logic [31:0] held_iteration_max;

  // Decode
  logic [3:0]  position;
  logic        forward;
  logic        packet_complete;
  logic        register_write;
  logic        config_write;
  logic        start_write;
  logic        substitute;
  logic [7:0]  route_flit;
  logic [7:0]  out_flit;
  logic [39:0] read_value;
  logic [7:0]  read_byte;

  // Synchronize the core's handshake outputs
  fps_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (command_acknowledge),
    .q   (acknowledge_seen)
  );

  fps_sync u_snapshot_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_seen)
  );

  // Sample the ring input. In reset the input reads as a run in progress, so
  // that only an idle cycle sampled after reset arms the node.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid_register <= 1'b1;
    end else begin
      in_valid_register <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_register <= ring_in_data;
  end

  // Locate the flit within its run
  assign position = in_run ? run_length : 4'd0;
  assign forward = in_run ? run_forwarded : 1'b1;

  // Check a finished run in the idle cycle after it
  assign packet_complete = !ring_reset && !in_valid_register && in_run && run_forwarded && route_taken && run_length == PACKET_LENGTH && header_length == PACKET_LENGTH;
  assign register_write = packet_complete && header_write;
  assign command_pending = command_request || acknowledge_seen;
  assign config_write = register_write && !command_pending;
  assign start_write = config_write && register_address == ADDRESS_CONTROL && write_data[0];

  // Take the packet at hop 0, otherwise count the hop down
  always_comb begin
    if (in_data_register[7]) begin
      route_flit = in_data_register;
    end else if (in_data_register[6:0] == 7'd0) begin
      route_flit = 8'h80;
    end else begin
      route_flit = {1'b0, in_data_register[6:0] - 7'd1};
    end
  end

  // Select the addressed register
  always_comb begin
    case (register_address)
      ADDRESS_POINT_COUNT: read_value = 40'(config_points);
      ADDRESS_CENTROID_COUNT: read_value = 40'(config_centroids);
      ADDRESS_FIRST_INDEX: read_value = 40'(config_first);
      ADDRESS_RADIUS_SQ: read_value = 40'(config_radius_sq);
      ADDRESS_STATUS: read_value = 40'({snapshot_dropped, command_pending, held_status});
      ADDRESS_LOAD_CYCLES: read_value = 40'(held_load_cycles);
      ADDRESS_SAMPLE_CYCLES: read_value = 40'(held_sample_cycles);
      ADDRESS_QUERY_CYCLES: read_value = 40'(held_query_cycles);
      ADDRESS_ITERATION_MAX: read_value = 40'(held_iteration_max);
      ADDRESS_INFO: read_value = 40'(INFO_VALUE);
      default: read_value = 40'd0;
    endcase
  end

  // Select the byte for this data flit
  always_comb begin
    case (position)
      4'd3: read_byte = read_value[7:0];
      4'd4: read_byte = read_value[15:8];
      4'd5: read_byte = read_value[23:16];
      4'd6: read_byte = read_value[31:24];
      default: read_byte = read_value[39:32];
    endcase
  end

  // Replace the data flits of a read that this node takes
  assign substitute = route_taken && !header_write && position >= 4'd3 && position <= 4'd7;

  always_comb begin
    if (position == 4'd0) begin
      out_flit = route_flit;
    end else if (substitute) begin
      out_flit = read_byte;
    end else begin
      out_flit = in_data_register;
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_register <= 1'b0;
    end else begin
      out_valid_register <= in_valid_register && forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data_register <= out_flit;
  end

  assign ring_out_valid = out_valid_register && !ring_reset;
  assign ring_out_data = out_data_register;

  // Track runs, forwarding only those that start after a seen idle cycle
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_run <= 1'b1;
      run_forwarded <= 1'b0;
      run_length <= 4'd0;
      route_taken <= 1'b0;
    end else begin
      in_run <= in_valid_register;
      if (in_valid_register) begin
        run_forwarded <= forward;
        run_length <= (position == LENGTH_LIMIT) ? LENGTH_LIMIT : position + 4'd1;
      end
      if (in_valid_register && position == 4'd0) begin
        route_taken <= !in_data_register[7] && in_data_register[6:0] == 7'd0;
      end
    end
  end

  // Capture header, address and data flits
  always_ff @(posedge ring_clk) begin
    if (in_valid_register && position == 4'd1) begin
      header_length <= in_data_register[7:4];
      header_write <= in_data_register[0];
    end
    if (in_valid_register && position == 4'd2) begin
      register_address <= in_data_register;
    end
    if (in_valid_register && position == 4'd3) begin
      write_data[7:0] <= in_data_register;
    end
    if (in_valid_register && position == 4'd4) begin
      write_data[15:8] <= in_data_register;
    end
    if (in_valid_register && position == 4'd5) begin
      write_data[23:16] <= in_data_register;
    end
    if (in_valid_register && position == 4'd6) begin
      write_data[31:24] <= in_data_register;
    end
    if (in_valid_register && position == 4'd7) begin
      write_data[33:32] <= in_data_register[1:0];
    end
  end

  // Write the configuration registers, which have no reset
  always_ff @(posedge ring_clk) begin
    if (config_write && register_address == ADDRESS_POINT_COUNT) begin
      config_points <= write_data[12:0];
    end
    if (config_write && register_address == ADDRESS_CENTROID_COUNT) begin
      config_centroids <= write_data[10:0];
    end
    if (config_write && register_address == ADDRESS_FIRST_INDEX) begin
      config_first <= write_data[11:0];
    end
    if (config_write && register_address == ADDRESS_RADIUS_SQ) begin
      config_radius_sq <= write_data;
    end
  end

  // Raise the start request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_request <= 1'b0;
    end else if (start_write) begin
      command_request <= 1'b1;
    end else if (acknowledge_seen) begin
      command_request <= 1'b0;
    end
  end

  // Take snapshots only between runs, so that one read sees one snapshot
  assign snapshot_capture = !ring_reset && !discard_check && snapshot_seen && !snapshot_acknowledge && !in_valid_register;

  // Acknowledge a request left over from before a ring reset without taking its data
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_acknowledge <= 1'b0;
      discard_check <= 1'b1;
    end else begin
      discard_check <= 1'b0;
      if (discard_check && snapshot_seen) begin
        snapshot_acknowledge <= 1'b1;
      end else if (snapshot_capture) begin
        snapshot_acknowledge <= 1'b1;
      end else if (!snapshot_seen) begin
        snapshot_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_dropped <= 1'b0;
    end else if (discard_check && snapshot_seen) begin
      snapshot_dropped <= 1'b1;
    end else if (start_write) begin
      snapshot_dropped <= 1'b0;
    end
  end

  // Hold the snapshot data
  always_ff @(posedge ring_clk) begin
    if (snapshot_capture) begin
      held_status <= snapshot_status;
      held_load_cycles <= snapshot_load_cycles;
      held_sample_cycles <= snapshot_sample_cycles;
      held_query_cycles <= snapshot_query_cycles;
      held_iteration_max <= snapshot_iteration_max;
    end
  end

endmodule
