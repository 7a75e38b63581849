// Page buffer against a byte-array reference

module tb_page_buffer;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        write_enable = 1'b0;
  logic [11:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [7:0]  write_bytes = '0;
  logic        read0_enable = 1'b0;
  logic [11:0] read0_address = '0;
  logic [63:0] read0_data;
  logic        read1_enable = 1'b0;
  logic [11:0] read1_address = '0;
  logic [63:0] read1_data;

  lzc_page_buffer dut (.*);

  always #5 clk = ~clk;

  // Reference
  // A write presented in cycle t lands on the edge that ends t+1. A read
  // presented in cycle t samples the page before that edge's write and is
  // due on the read port in cycle t+3, holding until the next read is due.
  logic [7:0]  page [4096];
  logic        pending_valid = 1'b0;
  logic [11:0] pending_address;
  logic [63:0] pending_data;
  logic [7:0]  pending_bytes;

  logic [63:0] expected0 [4];
  logic [63:0] expected1 [4];
  logic        issued0 [4];
  logic        issued1 [4];
  logic [63:0] hold0;
  logic [63:0] hold1;
  logic        armed0 = 1'b0;
  logic        armed1 = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          seed;
  int          checks = 0;
  int          reads_after_write [3];

  function automatic logic [63:0] page_read(input logic [11:0] address);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = page[12'(address + 12'(i))];
    end
    return value;
  endfunction

  // Distance from the youngest write to this read, for coverage of the
  // read-during-write rule
  logic [11:0] recent_address [3];
  logic        recent_valid [3];

  task automatic note_overlap(input logic [11:0] address);
    for (int lag = 0; lag < 3; lag++) begin
      if (recent_valid[lag] && (12'(address - recent_address[lag]) < 12'd8 || 12'(recent_address[lag] - address) < 12'd8)) begin
        reads_after_write[lag]++;
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      issued0[i] = 1'b0;
      issued1[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      recent_valid[i] = 1'b0;
      reads_after_write[i] = 0;
    end
  end

  always @(posedge clk) begin
    // Port check for this cycle
    if (issued0[cycle % 4]) begin
      hold0  = expected0[cycle % 4];
      armed0 = 1'b1;
      issued0[cycle % 4] = 1'b0;
    end
    if (issued1[cycle % 4]) begin
      hold1  = expected1[cycle % 4];
      armed1 = 1'b1;
      issued1[cycle % 4] = 1'b0;
    end
    if (armed0) begin
      checks++;
      if (read0_data !== hold0) begin
        errors++;
        if (errors < 10) $display("cycle %0d read0 %h expected %h", cycle, read0_data, hold0);
      end
    end
    if (armed1) begin
      checks++;
      if (read1_data !== hold1) begin
        errors++;
        if (errors < 10) $display("cycle %0d read1 %h expected %h", cycle, read1_data, hold1);
      end
    end

    // Reads of this cycle see the page before this edge's write
    if (rst_n && read0_enable) begin
      expected0[(cycle + 3) % 4] = page_read(read0_address);
      issued0[(cycle + 3) % 4]   = 1'b1;
      note_overlap(read0_address);
    end
    if (rst_n && read1_enable) begin
      expected1[(cycle + 3) % 4] = page_read(read1_address);
      issued1[(cycle + 3) % 4]   = 1'b1;
      note_overlap(read1_address);
    end

    // Write landing at this edge
    if (pending_valid && !test_mode) begin
      for (int i = 0; i < 8; i++) begin
        if (pending_bytes[i]) page[12'(pending_address + 12'(i))] = pending_data[8*i +: 8];
      end
    end
    pending_valid   = rst_n & write_enable;
    pending_address = write_address;
    pending_data    = write_data;
    pending_bytes   = write_bytes;

    recent_valid[2]   = recent_valid[1];
    recent_address[2] = recent_address[1];
    recent_valid[1]   = recent_valid[0];
    recent_address[1] = recent_address[0];
    recent_valid[0]   = rst_n & write_enable & (write_bytes != 0);
    recent_address[0] = write_address;

    cycle++;
  end

  // Stimulus
  // Inputs change on the falling edge to stay clear of the checker. Addresses
  // come from three pools: anywhere, near the last write (so that reads meet
  // writes of the same cycle and of one or two cycles before), and across the
  // page end.
  logic [11:0] last_write = '0;

  function automatic logic [11:0] pick_address(input logic [11:0] near);
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 4) return 12'($urandom);
    if (kind < 8) return 12'(near + 12'($urandom_range(0, 22)) - 12'd11);
    return 12'(12'd4085 + 12'($urandom_range(0, 20)));
  endfunction

  task automatic idle_inputs();
    write_enable = 1'b0;
    read0_enable = 1'b0;
    read1_enable = 1'b0;
  endtask

  initial begin
    seed = 20240611;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill the page with aligned words so that no read meets an unwritten byte
    for (int w = 0; w < 512; w++) begin
      write_enable  = 1'b1;
      write_address = 12'(w * 8);
      write_data    = {$urandom, $urandom};
      write_bytes   = 8'hFF;
      @(negedge clk);
    end
    idle_inputs();
    repeat (2) @(negedge clk);

    // Random traffic, scan_en toggling without effect
    for (int n = 0; n < 40000; n++) begin
      logic [11:0] address;
      write_enable = ($urandom_range(0, 1) == 1);
      address = pick_address(last_write);
      write_address = address;
      last_write = address;
      write_data    = {$urandom, $urandom};
      write_bytes   = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'hFF;
      read0_enable  = ($urandom_range(0, 3) != 0);
      read0_address = pick_address(last_write);
      read1_enable  = ($urandom_range(0, 3) != 0);
      read1_address = pick_address(last_write);
      scan_en       = ($urandom_range(0, 15) == 0);
      @(negedge clk);
    end
    idle_inputs();
    scan_en = 1'b0;
    repeat (4) @(negedge clk);

    // Test mode holds every write off
    test_mode = 1'b1;
    for (int n = 0; n < 2000; n++) begin
      write_enable  = 1'b1;
      write_address = 12'($urandom);
      write_data    = {$urandom, $urandom};
      write_bytes   = 8'($urandom);
      read0_enable  = ($urandom_range(0, 1) == 1);
      read0_address = 12'($urandom);
      read1_enable  = ($urandom_range(0, 1) == 1);
      read1_address = 12'($urandom);
      @(negedge clk);
    end
    idle_inputs();
    @(negedge clk);
    test_mode = 1'b0;
    for (int w = 0; w < 512; w++) begin
      read0_enable  = 1'b1;
      read0_address = 12'(w * 8 + 3);
      read1_enable  = 1'b1;
      read1_address = 12'(w * 8 + 6);
      @(negedge clk);
    end
    idle_inputs();
    repeat (8) @(negedge clk);

    $display("checks %0d, reads within 8 bytes of a write presented 0/1/2 cycles earlier: %0d %0d %0d",
             checks, reads_after_write[0], reads_after_write[1], reads_after_write[2]);
    if (errors != 0 || checks < 50000 || reads_after_write[0] < 100 || reads_after_write[1] < 100
        || reads_after_write[2] < 100) begin
      $display("FAIL tb_page_buffer errors %0d", errors);
      $fatal(1);
    end
    $display("PASS tb_page_buffer");
    $finish;
  end

endmodule
