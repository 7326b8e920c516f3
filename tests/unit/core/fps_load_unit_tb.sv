// Load unit testbench

module fps_load_unit_tb;

  logic clk = 1'b0;
  logic core_reset;
  logic load_start;
  logic [12:0] job_points;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic write;
  logic [7:0] write_address;
  logic [255:0] write_x;
  logic [255:0] write_y;
  logic [255:0] write_z;
  logic [255:0] write_attribute;
  logic load_done;

  fps_load_unit u_load_unit (
    .clk(clk),
    .core_reset(core_reset),
    .load_start(load_start),
    .job_points(job_points),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .write(write),
    .write_address(write_address),
    .write_x(write_x),
    .write_y(write_y),
    .write_z(write_z),
    .write_attribute(write_attribute),
    .load_done(load_done)
  );

  always #5 clk = !clk;

  // Cloud of the current job, one 64-bit point each
  logic [63:0] cloud [4096];
  int errors = 0;
  int words_checked = 0;

  // Compare one written word with the cloud, zero beyond N
  task automatic check_word(input int points);
    logic [63:0] point;
    for (int lane = 0; lane < 16; lane++) begin
      int index;
      index = 16 * int'(write_address) + lane;
      point = index < points ? cloud[index] : 64'd0;
      if (write_x[16*lane +: 16] !== point[15:0] || write_y[16*lane +: 16] !== point[31:16] || write_z[16*lane +: 16] !== point[47:32] || write_attribute[16*lane +: 16] !== point[63:48]) begin
        $display("ERROR N=%0d word %0d lane %0d: %h %h %h %h, expected %h", points, write_address, lane, write_x[16*lane +: 16], write_y[16*lane +: 16], write_z[16*lane +: 16], write_attribute[16*lane +: 16], point);
        errors++;
      end
    end
    words_checked++;
  endtask

  // Run one load, with a source that is always valid or a random one
  task automatic run_load(input int points, input bit steady);
    int beats;
    int words;
    int beat;
    int writes;
    int cycles;
    int ready_cycles;
    bit done_seen;

    beats = (points + 1) / 2;
    words = (points + 15) / 16;
    for (int index = 0; index < points; index++) begin
      cloud[index] = {16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom)};
    end

    @(negedge clk);
    job_points = 13'(points);
    load_start = 1'b1;
    @(negedge clk);
    load_start = 1'b0;

    beat = 0;
    writes = 0;
    cycles = 0;
    ready_cycles = 0;
    done_seen = 0;
    while (!done_seen && cycles < 20000) begin
      // Offer the next beat, or junk after the last
      in_valid = steady || $urandom_range(0, 2) != 0;
      if (beat < beats) begin
        in_data = {cloud[2*beat+1 < points ? 2*beat+1 : 0], cloud[2*beat]};
        if (2 * beat + 1 >= points) begin
          in_data[127:64] = 64'($urandom);
        end
      end else begin
        in_data = {4{32'($urandom)}};
      end
      cycles++;
      if (in_ready) begin
        ready_cycles++;
      end
      if (write) begin
        if (int'(write_address) != writes) begin
          $display("ERROR N=%0d write address %0d, expected %0d", points, write_address, writes);
          errors++;
        end
        check_word(points);
        writes++;
      end
      if (load_done) begin
        done_seen = 1;
        if (!write || writes != words) begin
          $display("ERROR N=%0d load_done after %0d of %0d words", points, writes, words);
          errors++;
        end
      end
      @(posedge clk);
      if (in_valid && in_ready) begin
        if (beat >= beats) begin
          $display("ERROR N=%0d beat %0d accepted after the last", points, beat);
          errors++;
        end
        beat++;
      end
      @(negedge clk);
    end

    // Ready rises once, for exactly the beats
    if (beat != beats || !done_seen) begin
      $display("ERROR N=%0d %0d beats accepted, expected %0d", points, beat, beats);
      errors++;
    end
    if (steady) begin
      int expected_cycles;
      expected_cycles = beats + (points % 16 == 0 || points % 16 == 15 ? 2 : 3);
      if (ready_cycles != beats || cycles != expected_cycles) begin
        $display("ERROR N=%0d steady load took %0d cycles with ready high %0d, expected %0d and %0d", points, cycles, ready_cycles, expected_cycles, beats);
        errors++;
      end
    end
    in_valid = 1'b1;
    repeat (3) begin
      @(posedge clk);
      if (in_ready) begin
        $display("ERROR N=%0d in_ready high after the load", points);
        errors++;
      end
    end
    in_valid = 1'b0;
  endtask

  initial begin
    int sizes [] = '{1, 2, 3, 14, 15, 16, 17, 30, 31, 32, 33, 100, 255, 4095, 4096};

    core_reset = 1'b1;
    load_start = 1'b0;
    job_points = '0;
    in_valid = 1'b0;
    in_data = '0;
    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    foreach (sizes[k]) begin
      $display("load unit: N = %0d", sizes[k]);
      run_load(sizes[k], 1);
      run_load(sizes[k], 0);
    end
    for (int trial = 0; trial < 40; trial++) begin
      run_load($urandom_range(1, 600), trial % 2 == 0);
    end

    $display("load unit: %0d words checked", words_checked);
    if (errors != 0 || words_checked == 0) begin
      $display("FAIL load unit: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS load unit");
    $finish;
  end

endmodule
