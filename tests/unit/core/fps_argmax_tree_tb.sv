// Argmax tree testbench

module fps_argmax_tree_tb;

  localparam int LANES = 16;
  localparam int SWEEPS = 3000;

  logic clk = 1'b0;
  logic core_reset;
  logic enable;
  logic in_valid;
  logic in_last;
  logic [7:0] in_word;
  logic [LANES*32-1:0] minimum;
  logic winner_valid;
  logic [7:0] winner_word;
  logic [3:0] winner_lane;

  fps_argmax_tree #(
    .LANES(LANES)
  ) u_tree (
    .clk(clk),
    .core_reset(core_reset),
    .enable(enable),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_word(in_word),
    .minimum(minimum),
    .winner_valid(winner_valid),
    .winner_word(winner_word),
    .winner_lane(winner_lane)
  );

  always #5 clk = !clk;

  int errors = 0;
  int winners = 0;
  int ties = 0;

  // Reference of the sweep in flight
  int expected_index [$];
  int expected_edge [$];
  int advances = 0;

  // Pick a minimum, mostly from a small range so that ties are common
  function automatic logic [31:0] value(input int range_kind);
    case (range_kind)
      0: return 32'($urandom_range(0, 3));
      1: return 32'hffffffff - 32'($urandom_range(0, 2));
      default: return 32'($urandom);
    endcase
  endfunction

  // Count advancing edges
  // The winner flag holds while the tree is frozen, so it is checked once after each advance.
  logic advanced = 1'b0;

  always @(posedge clk) begin
    advanced <= enable && !core_reset;
    if (enable && !core_reset) begin
      advances <= advances + 1;
    end
  end

  always @(negedge clk) begin
    if (advanced) begin
      if (expected_edge.size() != 0 && advances == expected_edge[0]) begin
        if (!winner_valid) begin
          $display("ERROR winner_valid missing at advance %0d", advances);
          errors++;
        end else if ({winner_word, winner_lane} != 12'(expected_index[0])) begin
          $display("ERROR winner %0d, expected %0d", {winner_word, winner_lane}, expected_index[0]);
          errors++;
        end
        winners++;
        void'(expected_index.pop_front());
        void'(expected_edge.pop_front());
      end else if (winner_valid) begin
        $display("ERROR winner_valid at advance %0d without a sweep end", advances);
        errors++;
      end
    end
  end

  initial begin
    int words;
    int range_kind;
    longint best;
    int best_index;
    int count_best;
    int word;

    core_reset = 1'b1;
    enable = 1'b1;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_word = '0;
    minimum = '0;
    repeat (3) @(negedge clk);
    core_reset = 1'b0;
    $display("argmax tree: %0d sweeps", SWEEPS);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      words = $urandom_range(1, 12);
      range_kind = $urandom_range(0, 2);
      best = -1;
      best_index = 0;
      count_best = 0;
      word = 0;
      while (word < words) begin
        @(negedge clk);
        enable = $urandom_range(0, 4) != 0;
        // Gaps between words, as between sweeps
        if ($urandom_range(0, 5) == 0) begin
          in_valid = 1'b0;
          in_last = 1'($urandom);
          in_word = 8'($urandom);
          minimum = {LANES{32'($urandom)}};
        end else begin
          in_valid = 1'b1;
          in_last = word == words - 1;
          in_word = 8'(word);
          for (int lane = 0; lane < LANES; lane++) begin
            minimum[32*lane +: 32] = value(range_kind);
          end
          // Absent lanes at the top of the last word
          if (in_last && $urandom_range(0, 1) == 1) begin
            for (int lane = $urandom_range(1, LANES - 1); lane < LANES; lane++) begin
              minimum[32*lane +: 32] = '0;
            end
          end
        end
        @(posedge clk);
        if (enable && in_valid) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (longint'(minimum[32*lane +: 32]) > best) begin
              best = longint'(minimum[32*lane +: 32]);
              best_index = 16 * word + lane;
              count_best = 1;
            end else if (longint'(minimum[32*lane +: 32]) == best) begin
              count_best++;
            end
          end
          if (in_last) begin
            expected_index.push_back(best_index);
            expected_edge.push_back(advances + 5);
            if (count_best > 1) begin
              ties++;
            end
          end
          word++;
        end
      end
    end

    // Drain the tree
    @(negedge clk);
    in_valid = 1'b0;
    enable = 1'b1;
    repeat (10) @(negedge clk);

    $display("argmax tree: %0d winners checked, %0d with ties", winners, ties);
    if (errors != 0 || winners != SWEEPS || ties == 0 || expected_index.size() != 0) begin
      $display("FAIL argmax tree: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS argmax tree");
    $finish;
  end

endmodule
