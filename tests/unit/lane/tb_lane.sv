// Lane ports with stand-in engines: handshakes, word counts, padding, resets

module tb_lane;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_mode = 1'b0;
  logic [12:0] cmd_length = '0;
  logic [7:0]  cmd_tag = '0;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [63:0] src_data = '0;
  logic        dst_valid;
  logic        dst_ready = 1'b0;
  logic [63:0] dst_data;
  logic        dst_last;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [2:0]  rsp_status;
  logic [12:0] rsp_length;
  logic [7:0]  rsp_tag;

  lzc_lane dut (
    .clk_core (clk),
    .*
  );

  always #5 clk = ~clk;

  localparam int JOBS = 60;

  // Current job
  logic        job_mode;
  logic [12:0] job_length;
  logic [7:0]  job_tag = 8'd0;
  logic [63:0] job_words [512];
  int          src_total;
  logic [63:0] expected_words [512];
  int          expected_count;
  logic [2:0]  expected_status;
  logic [12:0] expected_length;

  function automatic logic [7:0] page_byte(input int address);
    return job_words[(address % 4096) / 8][8 * (address % 8) +: 8];
  endfunction

  task automatic new_job(input int number);
    int kind;
    job_tag    = job_tag + 8'd1;
    job_mode   = (number % 2 == 1);
    kind       = $urandom_range(0, 7);
    for (int w = 0; w < 512; w++) job_words[w] = {$urandom, $urandom};
    if (!job_mode) begin
      job_length = 13'd4096;
      if (kind == 0) job_words[0][15:8] = 8'hFF;
      else if (job_words[0][15:8] == 8'hFF) job_words[0][15:8] = 8'h00;
      if (job_words[0][15:8] == 8'hFF) begin
        expected_count  = 512;
        expected_status = 3'd1;
        expected_length = 13'd4096;
      end else begin
        expected_count  = job_words[0][7:0] + 1;
        expected_status = 3'd0;
        expected_length = 13'(expected_count * 8);
      end
      for (int i = 0; i < expected_count; i++) begin
        for (int k = 0; k < 8; k++) expected_words[i][8*k +: 8] = page_byte(8 * i + 1 + k);
      end
      src_total = 512;
    end else begin
      case (kind)
        0: job_length = 13'd1;
        1: job_length = 13'd4096;
        2: job_length = 13'd4095;
        default: job_length = 13'($urandom_range(1, 4096));
      endcase
      src_total = (job_length + 7) / 8;
      if (kind == 3) job_words[0][7:0] = 8'hEE;
      else if (job_words[0][7:0] == 8'hEE) job_words[0][7:0] = 8'h00;
      expected_count = 512;
      if (job_words[0][7:0] == 8'hEE) begin
        expected_status = 3'd2;
        expected_length = 13'd0;
        for (int i = 0; i < 512; i++) expected_words[i] = (i < job_words[0][15:8]) ? job_words[0] : 64'd0;
      end else begin
        expected_status = 3'd0;
        expected_length = 13'd4096;
        for (int i = 0; i < 512; i++) expected_words[i] = job_words[i % src_total];
      end
    end
  endtask

  // Bench state, updated on the rising edge
  typedef enum {GAP, COMMAND, RUNNING} phase_t;

  phase_t phase = GAP;
  int     gap = 3;
  int     job_number = 0;
  int     src_sent;
  int     dst_seen;
  logic   outstanding = 1'b0;
  logic   rsp_seen_valid = 1'b0;
  logic [22:0] rsp_held;
  int     cycle = 0;
  int     errors = 0;
  int     jobs_done = 0;
  int     words_checked = 0;
  int     resets_done = 0;
  int     reset_hold = 0;
  logic   reset_history [3];
  int     dst_ready_bias = 2;

  // Resets land at fixed points of three jobs, one of them idle
  int     reset_job [3] = '{7, 16, 25};
  int     reset_at [3] = '{40, 300, 0};

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("cycle %0d job %0d: %s", cycle, job_number, message);
  endtask

  logic next_cmd_valid;
  logic next_src_valid;
  logic next_dst_ready;
  logic next_rsp_ready;
  logic next_rst_core_n;

  initial begin
    int seed;
    seed = 5;
    void'($urandom(seed));
    for (int i = 0; i < 3; i++) reset_history[i] = 1'b0;
    new_job(0);
  end

  always @(posedge clk) begin
    // Reset timing of the lane outputs
    if ((!reset_history[0] || !reset_history[1]) && (cmd_ready || src_ready)) fail("ready high in reset");
    if (!reset_history[1] && (dst_valid || rsp_valid)) fail("valid high in reset");

    // No control output is unknown once the first reset has passed
    if (cycle > 4 && $isunknown({cmd_ready, src_ready, dst_valid, rsp_valid, dst_last, rsp_status, rsp_length, rsp_tag})) begin
      fail("control output unknown");
    end

    if (rst_core_n) begin
      // Command
      if (cmd_ready && outstanding) fail("cmd_ready while a command is open");
      if (cmd_valid && cmd_ready) begin
        outstanding = 1'b1;
        phase       = RUNNING;
        src_sent    = 0;
        dst_seen    = 0;
      end

      // Source
      if (src_valid && src_ready) src_sent++;

      // Destination
      if (dst_valid && dst_ready) begin
        if (!outstanding || dst_seen >= expected_count) begin
          fail("unexpected dst word");
        end else begin
          if (dst_data !== expected_words[dst_seen]) fail($sformatf("dst word %0d %h expected %h", dst_seen, dst_data, expected_words[dst_seen]));
          if (dst_last !== (dst_seen == expected_count - 1)) fail($sformatf("dst_last %b on word %0d", dst_last, dst_seen));
          dst_seen++;
          words_checked++;
        end
      end

      // Response, held steady until taken
      if (rsp_valid) begin
        if (!outstanding) fail("rsp without command");
        if (dst_seen != expected_count) fail("rsp before the last dst word");
        if (rsp_seen_valid && rsp_held != {rsp_status, rsp_length, rsp_tag}) fail("rsp changed while waiting");
        rsp_seen_valid = 1'b1;
        rsp_held       = {rsp_status, rsp_length, rsp_tag};
      end
      if (rsp_valid && rsp_ready) begin
        if (src_sent != src_total) fail($sformatf("rsp after %0d of %0d src words", src_sent, src_total));
        if (rsp_status !== expected_status) fail($sformatf("rsp_status %0d expected %0d", rsp_status, expected_status));
        if (rsp_length !== expected_length) fail($sformatf("rsp_length %0d expected %0d", rsp_length, expected_length));
        if (rsp_tag !== job_tag) fail($sformatf("rsp_tag %0d expected %0d", rsp_tag, job_tag));
        outstanding    = 1'b0;
        rsp_seen_valid = 1'b0;
        jobs_done++;
        job_number++;
        new_job(job_number);
        phase = GAP;
        gap   = $urandom_range(0, 4);
        dst_ready_bias = $urandom_range(0, 3);
      end
    end

    // Reset injection: the bench drops its own state with the lane's
    next_rst_core_n = 1'b1;
    if (reset_hold > 0) begin
      reset_hold--;
      next_rst_core_n = (reset_hold == 0);
    end else if (resets_done < 3 && job_number == reset_job[resets_done]
                 && (reset_at[resets_done] == 0 ? (phase == GAP && gap == 0) : (phase == RUNNING && src_sent == reset_at[resets_done] % src_total))) begin
      resets_done++;
      reset_hold      = $urandom_range(1, 4);
      next_rst_core_n = 1'b0;
      outstanding     = 1'b0;
      rsp_seen_valid  = 1'b0;
      job_number++;
      new_job(job_number);
      phase = GAP;
      gap   = 0;
    end

    // Next inputs
    next_cmd_valid = 1'b0;
    next_src_valid = 1'b0;
    if (next_rst_core_n && rst_core_n) begin
      case (phase)
        GAP: begin
          if (gap == 0) begin
            phase          = COMMAND;
            next_cmd_valid = 1'b1;
          end else begin
            gap--;
          end
        end
        COMMAND: next_cmd_valid = 1'b1;
        RUNNING: next_src_valid = (src_sent < src_total) && ($urandom_range(0, 3) != 0);
        default: ;
      endcase
    end else if (next_rst_core_n) begin
      // Command presented in the first cycle after reset
      phase          = COMMAND;
      next_cmd_valid = 1'b1;
    end
    next_dst_ready = ($urandom_range(0, 3) < dst_ready_bias + 1);
    next_rsp_ready = ($urandom_range(0, 2) == 0);

    reset_history[1] = reset_history[0];
    reset_history[0] = rst_core_n;
    cycle++;
  end

  always @(negedge clk) begin
    if (cycle > 2) rst_core_n = next_rst_core_n;
    cmd_valid  = next_cmd_valid;
    cmd_mode   = job_mode;
    cmd_length = job_length;
    cmd_tag    = job_tag;
    src_valid  = next_src_valid;
    src_data   = job_words[src_sent % 512];
    dst_ready  = next_dst_ready;
    rsp_ready  = next_rsp_ready;
    if (jobs_done >= JOBS || cycle > 400000) begin
      $display("jobs %0d, dst words checked %0d, resets %0d, cycles %0d", jobs_done, words_checked, resets_done, cycle);
      if (errors != 0 || jobs_done < JOBS || resets_done < 3) begin
        $display("FAIL tb_lane errors %0d", errors);
        $fatal(1);
      end
      $display("PASS tb_lane");
      $finish;
    end
  end

endmodule
