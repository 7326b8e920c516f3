// Macro wrapper testbench

module fps_sram_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic test_enable;

  always #5 clk = !clk;

  // Requests come from flops on the ungated clock, as in the design
  logic enable;
  logic write_enable;
  logic [7:0] address;
  logic [255:0] write_data;
  logic [255:0] wide_data;
  logic [127:0] middle_data;
  logic [63:0] narrow_data;

  fps_sram_256x256 u_wide (
    .clk(clk),
    .test_enable(test_enable),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(wide_data)
  );

  fps_sram_256x128 u_middle (
    .clk(clk),
    .test_enable(test_enable),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[127:0]),
    .read_data(middle_data)
  );

  fps_sram_256x64 u_narrow (
    .clk(clk),
    .test_enable(test_enable),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(narrow_data)
  );

  // Reference memory and expected read data
  logic [255:0] reference [256];
  logic [255:0] expected;
  logic written [256];
  int errors = 0;
  int reads = 0;
  int holds = 0;
  int overwrites = 0;

  always_ff @(posedge clk) begin
    enable <= $urandom_range(0, 2) != 0;
    write_enable <= $urandom_range(0, 1) == 1;
    address <= 8'($urandom_range(0, 15));
    write_data <= {8{32'($urandom)}};
  end

  initial begin
    logic [255:0] held;
    logic was_enable;
    logic was_write;
    logic [7:0] was_address;
    logic [255:0] was_data;
    test_enable = 1'b0;
    for (int word = 0; word < 256; word++) begin
      written[word] = 1'b0;
    end
    $display("macro wrappers: %0d cycles", CYCLES);

    // Model each edge from the values the flops held before it
    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      test_enable = $urandom_range(0, 9) == 0;
      held = wide_data;
      was_enable = enable;
      was_write = write_enable;
      was_address = address;
      was_data = write_data;
      @(posedge clk);
      #1;
      if (was_enable === 1'b1) begin
        // Read returns the old word, a write replaces it
        expected = reference[was_address];
        if (written[was_address]) begin
          if (wide_data !== expected || middle_data !== expected[127:0] || narrow_data !== expected[63:0]) begin
            $display("ERROR read of word %0d: %h, expected %h", was_address, wide_data[63:0], expected[63:0]);
            errors++;
          end
          reads++;
        end
        if (was_write) begin
          if (written[was_address]) begin
            overwrites++;
          end
          reference[was_address] = was_data;
          written[was_address] = 1'b1;
        end
      end else begin
        // No access, so the output holds
        if (wide_data !== held) begin
          $display("ERROR output changed without an access");
          errors++;
        end
        holds++;
      end
    end

    $display("macro wrappers: %0d reads, %0d holds, %0d overwrites", reads, holds, overwrites);
    if (errors != 0 || reads == 0 || holds == 0 || overwrites == 0) begin
      $display("FAIL macro wrappers: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS macro wrappers");
    $finish;
  end

endmodule
