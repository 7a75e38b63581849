// Register file wrapper read, hold and test-mode behaviour

module tb_rf128x64;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;

  lzc_rf128x64 dut (.*);

  always #5 clk = ~clk;

  // Reference
  // Read data is due in the cycle after read_enable and holds until the next
  // read, whatever the write port does meanwhile.
  logic [63:0] words [128];
  logic [63:0] expected;
  logic        armed = 1'b0;
  logic        read_due = 1'b0;
  logic [63:0] read_value;
  int          errors = 0;
  int          seed;
  int          checks = 0;
  int          same_word = 0;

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

    read_due   = read_enable;
    read_value = words[read_address];
    if (read_enable && write_enable && !test_mode && read_address == write_address) same_word++;
    if (write_enable && !test_mode) begin
      words[write_address] = (words[write_address] & ~write_mask) | (write_data & write_mask);
    end
  end

  // Stimulus on the falling edge
  initial begin
    seed = 7;
    void'($urandom(seed));
    for (int w = 0; w < 128; w++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_address = 7'(w);
      write_data    = {$urandom, $urandom};
      write_mask    = '1;
    end
    @(negedge clk);
    write_enable = 1'b0;

    // Mixed traffic on a few words, so reads meet writes to the same word
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      test_mode     = (n >= 15000);
      scan_en       = ($urandom_range(0, 7) == 0);
      read_enable   = ($urandom_range(0, 2) == 0);
      read_address  = ($urandom_range(0, 1) == 0) ? 7'($urandom_range(0, 3)) : 7'($urandom);
      write_enable  = ($urandom_range(0, 1) == 0);
      write_address = ($urandom_range(0, 1) == 0) ? 7'($urandom_range(0, 3)) : 7'($urandom);
      write_data    = {$urandom, $urandom};
      write_mask    = {$urandom, $urandom};
    end
    @(negedge clk);
    read_enable  = 1'b0;
    write_enable = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;

    // Read everything back after test mode
    for (int w = 0; w < 128; w++) begin
      @(negedge clk);
      read_enable  = 1'b1;
      read_address = 7'(w);
    end
    @(negedge clk);
    read_enable = 1'b0;
    repeat (3) @(negedge clk);

    $display("checks %0d, same-word read and write %0d", checks, same_word);
    if (errors != 0 || checks < 20000 || same_word < 100) begin
      $display("FAIL tb_rf128x64 errors %0d", errors);
      $fatal(1);
    end
    $display("PASS tb_rf128x64");
    $finish;
  end

endmodule
