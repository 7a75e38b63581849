// SRAM wrapper read, hold and test-mode behaviour

module tb_sram256x256;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;

  lzc_sram256x256 dut (.*);

  always #5 clk = ~clk;

  // Reference
  // Read data is due in the cycle after a read and holds across idle and
  // write cycles. A blocked write in test mode acts as a read.
  logic [255:0] words [256];
  logic [255:0] expected;
  logic         armed = 1'b0;
  logic         read_due = 1'b0;
  logic [255:0] read_value;
  int           errors = 0;
  int           seed;
  int           checks = 0;
  int           blocked = 0;

  always @(posedge clk) begin
    if (read_due) begin
      expected = read_value;
      armed    = 1'b1;
    end
    if (armed) begin
      checks++;
      if (read_data !== expected) begin
        errors++;
        if (errors < 10) $display("%0t read %h expected %h", $time, read_data, expected);
      end
    end

    read_due   = enable & ~(write_enable & ~test_mode);
    read_value = words[address];
    if (enable && write_enable && test_mode) blocked++;
    if (enable && write_enable && !test_mode) words[address] = write_data;
  end

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Stimulus on the falling edge
  initial begin
    seed = 11;
    void'($urandom(seed));
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      enable       = 1'b1;
      write_enable = 1'b1;
      address      = 8'(w);
      write_data   = random_word();
    end
    @(negedge clk);
    enable = 1'b0;

    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      test_mode    = (n >= 15000);
      scan_en      = ($urandom_range(0, 7) == 0);
      enable       = ($urandom_range(0, 1) == 0);
      write_enable = ($urandom_range(0, 1) == 0);
      address      = ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom);
      write_data   = random_word();
    end
    @(negedge clk);
    enable    = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;

    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      enable       = 1'b1;
      write_enable = 1'b0;
      address      = 8'(w);
    end
    @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);

    $display("checks %0d, writes blocked by test mode %0d", checks, blocked);
    if (errors != 0 || checks < 20000 || blocked < 500) begin
      $display("FAIL tb_sram256x256 errors %0d", errors);
      $fatal(1);
    end
    $display("PASS tb_sram256x256");
    $finish;
  end

endmodule
