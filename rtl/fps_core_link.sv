// Core side of the ring handshakes

module fps_core_link (
  input  logic        clk,
  input  logic        core_reset,

  // Command handshake
  input  logic        command_request,
  output logic        command_acknowledge,
  input  logic [12:0] config_points,
  input  logic [10:0] config_centroids,
  input  logic [11:0] config_first,
  input  logic [33:0] config_radius_sq,

  // Snapshot handshake
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  output logic [5:0]  snapshot_status,
  output logic [31:0] snapshot_load_cycles,
  output logic [31:0] snapshot_sample_cycles,
  output logic [31:0] snapshot_query_cycles,
  output logic [31:0] snapshot_iteration_max,

  // Job control
  output logic        job_start,
  output logic [12:0] job_points,
  output logic [10:0] job_centroids,
  output logic [11:0] job_first,
  output logic [33:0] job_radius_sq,
  input  logic        job_busy,
  input  logic [1:0]  job_phase,
  input  logic        job_end,
  input  logic [31:0] load_cycles,
  input  logic [31:0] sample_cycles,
  input  logic [31:0] query_cycles,
  input  logic [31:0] iteration_max
);

  // Job limits
  localparam logic [12:0] POINT_LIMIT = 13'd4096;
  localparam logic [10:0] CENTROID_LIMIT = 11'd1024;

  // Command state
  logic        request_seen;
  logic        drop_check;
  logic        drop_command;
  logic        capture_command;
  logic        checking;
  logic        deciding;
  logic        range_ok;
  logic        accept;
  logic        refuse;
  logic        outcome_first;
  logic        outcome_second;
  logic        report_waiting;
  logic        report_sent;
  logic        release_command;
  logic [12:0] command_points;
  logic [10:0] command_centroids;
  logic [11:0] command_first;
  logic [33:0] command_radius_sq;

  // Status bits
  logic        refused;
  logic        dropped;
  logic        done;

  // Snapshot state
  logic        acknowledge_seen;
  logic [5:0]  settle_count;
  logic        snapshot_enabled;
  logic        start_snapshot;
  logic        finish_snapshot;

  // Synchronize the ring's handshake outputs
  fps_sync u_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (request_seen)
  );

  fps_sync u_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_seen)
  );

  // Drop a request that is already high in the first cycle after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_check <= 1'b1;
    end else begin
      drop_check <= 1'b0;
    end
  end

  assign drop_command = drop_check && request_seen;
  assign capture_command = !drop_check && request_seen && !command_acknowledge;

  // Capture the configuration, which the ring holds static under the request
  always_ff @(posedge clk) begin
    if (capture_command) begin
      command_points <= config_points;
      command_centroids <= config_centroids;
      command_first <= config_first;
      command_radius_sq <= config_radius_sq;
    end
  end

  // Check the job limits
  always_ff @(posedge clk) begin
    if (checking) begin
      range_ok <= command_points != 13'd0 && command_points <= POINT_LIMIT && command_centroids != 11'd0 && command_centroids <= CENTROID_LIMIT && 13'(command_centroids) <= command_points && 13'(command_first) < command_points;
    end
  end

  assign accept = deciding && range_ok && !job_busy;
  assign refuse = deciding && !accept;

  // Step through capture, check and decision
  always_ff @(posedge clk) begin
    if (core_reset) begin
      checking <= 1'b0;
      deciding <= 1'b0;
      outcome_first <= 1'b0;
      outcome_second <= 1'b0;
    end else begin
      checking <= capture_command;
      deciding <= checking;
      outcome_first <= deciding || drop_command;
      outcome_second <= outcome_first;
    end
  end

  // Hold the accepted job
  always_ff @(posedge clk) begin
    if (accept) begin
      job_points <= command_points;
      job_centroids <= command_centroids;
      job_first <= command_first;
      job_radius_sq <= command_radius_sq;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_start <= 1'b0;
    end else begin
      job_start <= accept;
    end
  end

  // Keep the status bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refused <= 1'b0;
    end else if (accept) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropped <= 1'b0;
    end else if (drop_command) begin
      dropped <= 1'b1;
    end else if (accept) begin
      dropped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (job_end) begin
      done <= 1'b1;
    end
  end

  // Hold the acknowledge until a snapshot taken after the outcome has been acknowledged,
  // so that the ring's pending bit falls only after the outcome is readable there
  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_waiting <= 1'b0;
    end else if (outcome_second) begin
      report_waiting <= 1'b1;
    end else if (start_snapshot) begin
      report_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_sent <= 1'b0;
    end else if (start_snapshot && report_waiting) begin
      report_sent <= 1'b1;
    end else if (finish_snapshot) begin
      report_sent <= 1'b0;
    end
  end

  assign release_command = !request_seen && !checking && !deciding && !outcome_first && !outcome_second && !report_waiting && !report_sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_acknowledge <= 1'b0;
    end else if (drop_command || capture_command) begin
      command_acknowledge <= 1'b1;
    end else if (release_command) begin
      command_acknowledge <= 1'b0;
    end
  end

  // Wait after reset until the ring can no longer take the data of an old request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= 6'd0;
    end else if (!snapshot_enabled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign snapshot_enabled = settle_count == 6'd63;

  // Repeat snapshots continuously
  assign start_snapshot = snapshot_enabled && !snapshot_request && !acknowledge_seen;
  assign finish_snapshot = snapshot_request && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_request <= 1'b0;
    end else if (start_snapshot) begin
      snapshot_request <= 1'b1;
    end else if (finish_snapshot) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_snapshot) begin
      snapshot_status <= {done, dropped, refused, job_phase, job_busy};
      snapshot_load_cycles <= load_cycles;
      snapshot_sample_cycles <= sample_cycles;
      snapshot_query_cycles <= query_cycles;
      snapshot_iteration_max <= iteration_max;
    end
  end

endmodule
