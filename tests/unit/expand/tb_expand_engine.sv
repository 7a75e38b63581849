// Expand engine unit bench against the reference model's pages

module tb_expand_engine;

  parameter int DECODE_OPS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [12:0] length = 13'd0;
  logic        src_valid;
  logic        src_ready;
  logic [63:0] src_data;
  logic        pb_write_enable;
  logic [11:0] pb_write_address;
  logic [63:0] pb_write_data;
  logic [7:0]  pb_write_bytes;
  logic        pb_read0_enable;
  logic [11:0] pb_read0_address;
  logic [63:0] pb_read0_data;
  logic        pb_read1_enable;
  logic [11:0] pb_read1_address;
  logic [63:0] pb_read1_data;
  logic        dst_valid;
  logic        dst_ready;
  logic [63:0] dst_data;
  logic        dst_last;
  logic        done;
  logic [2:0]  done_status;
  logic [12:0] done_length;

  always #5 clk = ~clk;

  lzc_expand_engine #(
    .DECODE_OPS (DECODE_OPS)
  ) u_expand_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .start            (start),
    .length           (length),
    .src_valid        (src_valid),
    .src_ready        (src_ready),
    .src_data         (src_data),
    .pb_write_enable  (pb_write_enable),
    .pb_write_address (pb_write_address),
    .pb_write_data    (pb_write_data),
    .pb_write_bytes   (pb_write_bytes),
    .pb_read0_enable  (pb_read0_enable),
    .pb_read0_address (pb_read0_address),
    .pb_read0_data    (pb_read0_data),
    .pb_read1_enable  (pb_read1_enable),
    .pb_read1_address (pb_read1_address),
    .pb_read1_data    (pb_read1_data),
    .dst_valid        (dst_valid),
    .dst_ready        (dst_ready),
    .dst_data         (dst_data),
    .dst_last         (dst_last),
    .done             (done),
    .done_status      (done_status),
    .done_length      (done_length)
  );

  lzc_page_buffer u_page_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .write_enable  (pb_write_enable),
    .write_address (pb_write_address),
    .write_data    (pb_write_data),
    .write_bytes   (pb_write_bytes),
    .read0_enable  (pb_read0_enable),
    .read0_address (pb_read0_address),
    .read0_data    (pb_read0_data),
    .read1_enable  (pb_read1_enable),
    .read1_address (pb_read1_address),
    .read1_data    (pb_read1_data)
  );

  logic [63:0] source   [512];
  logic [63:0] expected [512];
  int          source_words;
  int          sent;
  int          received;
  int          errors;
  int          cycle;
  int          first_cycle;
  int          stall_percent;
  int          seed;
  string       name;
  string       directory;
  int          expected_status;
  int          page_length;

  // Source side: a word every cycle unless stalls are asked for
  logic running = 1'b0;
  logic src_hold;
  assign src_valid = running && (sent < source_words) && !src_hold;
  assign src_data  = source[sent];

  // Optional write trace
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && pb_write_enable) begin
      $display("%0d write %0d bytes %02x data %016x", cycle, pb_write_address, pb_write_bytes, pb_write_data);
    end
    if (trace && pb_read0_enable) begin
      $display("%0d read0 %0d", cycle, pb_read0_address);
    end
    if (trace && pb_read1_enable) begin
      $display("%0d read1 %0d", cycle, pb_read1_address);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    src_hold  <= (stall_percent != 0) && (($urandom % 100) < stall_percent);
    dst_ready <= (stall_percent == 0) || (($urandom % 100) >= stall_percent);
    if (src_valid && src_ready) begin
      if (sent == 0) begin
        first_cycle <= cycle;
      end
      sent <= sent + 1;
    end
    if (dst_valid && dst_ready) begin
      if (received < 512 && expected_status == 0 && dst_data !== expected[received]) begin
        if (errors < 5) begin
          $display("%s: word %0d is %016x, expected %016x", name, received, dst_data, expected[received]);
        end
        errors <= errors + 1;
      end
      if (dst_last != (received == 511)) begin
        $display("%s: dst_last %0d on word %0d", name, dst_last, received);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    int timeout;
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("length=%d", page_length)) begin
      $fatal(1, "no +length");
    end
    if (!$value$plusargs("status=%d", expected_status)) begin
      $fatal(1, "no +status");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({directory, "/", name, ".src"}, source);
    $readmemh({directory, "/", name, ".exp"}, expected);
    source_words = (page_length + 7) / 8;
    sent     = 0;
    received = 0;
    errors   = 0;
    cycle    = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    start   <= 1'b1;
    length  <= 13'(page_length);
    running <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    timeout = 20000;
    while (!done && timeout > 0) begin
      @(posedge clk);
      timeout = timeout - 1;
    end
    if (!done) begin
      $display("%s: FAIL timeout (sent %0d of %0d, received %0d)", name, sent, source_words, received);
      $finish;
    end
    if (sent != source_words) begin
      $display("%s: done after %0d of %0d source words", name, sent, source_words);
      errors = errors + 1;
    end
    if (received != 512) begin
      $display("%s: done after %0d dst words", name, received);
      errors = errors + 1;
    end
    if (32'(done_status) != expected_status) begin
      $display("%s: status %0d, expected %0d", name, done_status, expected_status);
      errors = errors + 1;
    end
    if (32'(done_length) != (expected_status == 0 ? 4096 : 0)) begin
      $display("%s: length %0d", name, done_length);
      errors = errors + 1;
    end

    // The engine must stay quiet after done
    repeat (4) @(posedge clk);
    if (done || dst_valid) begin
      $display("%s: activity after done", name);
      errors = errors + 1;
    end
    $display("%s: %s cycles %0d", name, (errors == 0) ? "PASS" : "FAIL", cycle - 4 - first_cycle);
    $finish;
  end

endmodule
