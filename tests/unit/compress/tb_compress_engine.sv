// Unit testbench of lzc_compress_engine with the lane page buffer

module tb_compress_engine;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Engine and page buffer
  logic        start;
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

  lzc_compress_engine u_compress_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .start            (start),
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

  // Page, expected stream and options
  logic [63:0] page [512];
  logic [63:0] expected [1024];
  string       page_file;
  string       expect_file;
  int          expect_words;
  int          expect_status;
  int          expect_length;
  int          src_percent;
  int          dst_percent;
  int          src_index;
  int          dst_index;
  int          errors;
  int          cycle;
  int          first_word_cycle;
  int          done_cycle;
  bit          started;
  bit          finished;
  int          stall_store;
  int          starve;
  int          queue_most;

  initial begin
    if (!$value$plusargs("page=%s", page_file) ||
        !$value$plusargs("expect=%s", expect_file) ||
        !$value$plusargs("words=%d", expect_words) ||
        !$value$plusargs("status=%d", expect_status) ||
        !$value$plusargs("length=%d", expect_length)) begin
      $display("FAIL missing plusargs");
      $fatal(1);
    end
    if (!$value$plusargs("src_percent=%d", src_percent)) src_percent = 100;
    if (!$value$plusargs("dst_percent=%d", dst_percent)) dst_percent = 100;
    $readmemh(page_file, page);
    $readmemh(expect_file, expected);
  end

  // Source: one word per transfer, valid held until taken

  always @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
      src_index <= 0;
    end else begin
      if (src_valid && src_ready) begin
        src_index <= src_index + 1;
      end
      if (!src_valid || src_ready) begin
        if (src_index + ((src_valid && src_ready) ? 1 : 0) < 512 && started &&
            ($urandom_range(99) < src_percent)) begin
          src_valid <= 1'b1;
          src_data  <= page[src_index + ((src_valid && src_ready) ? 1 : 0)];
        end else begin
          src_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    dst_ready <= rst_n && ($urandom_range(99) < dst_percent);
  end

  // Checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && src_valid && src_ready && src_index == 0) begin
      first_word_cycle <= cycle;
    end
    if (dst_valid && dst_ready) begin
      if (dst_index >= expect_words) begin
        $display("ERROR extra dst word %0d %016x", dst_index, dst_data);
        errors <= errors + 1;
      end else begin
        if (dst_data !== expected[dst_index]) begin
          if (errors < 10) begin
            $display("ERROR word %0d got %016x expected %016x", dst_index, dst_data, expected[dst_index]);
          end
          errors <= errors + 1;
        end
        if (dst_last !== (dst_index == expect_words - 1)) begin
          $display("ERROR word %0d dst_last %0b", dst_index, dst_last);
          errors <= errors + 1;
        end
      end
      dst_index <= dst_index + 1;
    end
    if (done) begin
      finished <= 1'b1;
    end
  end

  initial begin
    int problems;
    errors    = 0;
    dst_index = 0;
    cycle     = 0;
    started   = 1'b0;
    finished  = 1'b0;
    start     = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    start   <= 1'b1;
    @(posedge clk);
    start   <= 1'b0;
    started <= 1'b1;

    fork
      begin
        wait (finished);
      end
      begin
        repeat (20000) @(posedge clk);
      end
    join_any
    @(posedge clk);

    problems = errors;
    if (!finished) begin
      $display("ERROR no done after 20000 cycles, %0d dst words", dst_index);
      problems++;
    end else begin
      if (dst_index != expect_words) begin
        $display("ERROR %0d dst words, expected %0d", dst_index, expect_words);
        problems++;
      end
      if (done_status != 3'(expect_status) || done_length != 13'(expect_length)) begin
        $display("ERROR done status %0d length %0d, expected %0d %0d", done_status, done_length,
                 expect_status, expect_length);
        problems++;
      end
    end
    if (problems == 0) begin
      $display("PASS cycles %0d status %0d length %0d words %0d", done_cycle - first_word_cycle,
               done_status, done_length, dst_index);
      $display("STALLS store %0d starve %0d queue_most %0d", stall_store, starve, queue_most);
    end else begin
      $display("FAIL %0d errors", problems);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (done) begin
      done_cycle <= cycle;
    end
  end

  // Stall statistics for the run report. The hash stream never waits for the
  // extender, so a candidate that meets a full queue is an error.
  always @(posedge clk) begin
    if (!rst_n) begin
      stall_store <= 0;
      starve      <= 0;
      queue_most  <= 0;
    end else if (!finished) begin
      if (u_compress_engine.u_hash_unit.output_valid && !u_compress_engine.u_hash_unit.advance) begin
        stall_store <= stall_store + 1;
      end
      if (int'(u_compress_engine.u_match_extender.count) > queue_most) begin
        queue_most <= int'(u_compress_engine.u_match_extender.count);
      end
      if (u_compress_engine.u_match_extender.enqueue && !u_compress_engine.u_match_extender.pop &&
          u_compress_engine.u_match_extender.count == 5'd12) begin
        $display("ERROR candidate at position %0d meets a full queue",
                 u_compress_engine.u_match_extender.candidate_position);
        errors <= errors + 1;
      end
      if (started && !u_compress_engine.u_hash_unit.front_ready && !u_compress_engine.u_hash_unit.front_done) begin
        starve <= starve + 1;
      end
    end
  end

endmodule
