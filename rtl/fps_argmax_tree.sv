// Argmax tree

module fps_argmax_tree #(
  parameter int LANES = 16,
  localparam int LANES_BITS = $clog2(LANES)
) (
  input  logic clk,
  input  logic core_reset,
  input  logic enable,
  input  logic in_valid,
  input  logic in_last,
  input  logic [7:0] in_word,
  input  logic [LANES*32-1:0] minimum,
  output logic winner_valid,
  output logic [7:0] winner_word,
  output logic [LANES_BITS-1:0] winner_lane
);

  localparam int LEVELS = LANES_BITS;

  logic level_valid [1:LEVELS];
  logic level_last [1:LEVELS];
  logic [7:0] level_word [1:LEVELS];

  genvar level;
  genvar node;

  // Compare pairs, ties to the lower lane
  // Node n of level k covers lanes n*2^k to n*2^k + 2^k - 1.
  for (level = 1; level <= LEVELS; level++) begin : g_level
    localparam int LEVEL_NODES = LANES >> level;

    logic [31:0] value [LEVEL_NODES];
    logic [LANES_BITS-1:0] lane [LEVEL_NODES];

    for (node = 0; node < LEVEL_NODES; node++) begin : g_node
      logic [31:0] left_value;
      logic [31:0] right_value;
      logic [LANES_BITS-1:0] left_lane;
      logic [LANES_BITS-1:0] right_lane;
      logic take_right;

      if (level == 1) begin : g_leaf
        assign left_value = minimum[64*node +: 32];
        assign right_value = minimum[64*node+32 +: 32];
        assign left_lane = LANES_BITS'(2 * node);
        assign right_lane = LANES_BITS'(2 * node + 1);
      end else begin : g_inner
        assign left_value = g_level[level-1].value[2*node];
        assign right_value = g_level[level-1].value[2*node+1];
        assign left_lane = g_level[level-1].lane[2*node];
        assign right_lane = g_level[level-1].lane[2*node+1];
      end

      assign take_right = right_value > left_value;

      always_ff @(posedge clk) begin
        if (enable) begin
          value[node] <= take_right ? right_value : left_value;
          lane[node] <= take_right ? right_lane : left_lane;
        end
      end
    end
  end

  // Carry the word tags beside the levels
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 1; k <= LEVELS; k++) begin
        level_valid[k] <= 1'b0;
      end
    end else if (enable) begin
      level_valid[1] <= in_valid;
      for (int k = 2; k <= LEVELS; k++) begin
        level_valid[k] <= level_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      level_last[1] <= in_last;
      level_word[1] <= in_word;
      for (int k = 2; k <= LEVELS; k++) begin
        level_last[k] <= level_last[k-1];
        level_word[k] <= level_word[k-1];
      end
    end
  end

  // Running maximum over the sweep, earlier words win ties
  logic [31:0] best_value;
  logic take_word;

  assign take_word = (level_word[LEVELS] == 8'd0) || (g_level[LEVELS].value[0] > best_value);

  always_ff @(posedge clk) begin
    if (enable && level_valid[LEVELS] && take_word) begin
      best_value <= g_level[LEVELS].value[0];
      winner_word <= level_word[LEVELS];
      winner_lane <= g_level[LEVELS].lane[0];
    end
  end

  // Winner after the last word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      winner_valid <= 1'b0;
    end else if (enable) begin
      winner_valid <= level_valid[LEVELS] & level_last[LEVELS];
    end
  end

endmodule
