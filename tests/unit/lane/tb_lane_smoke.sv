// Lane with both engines on model pages: compress, expand, compare

module tb_lane_smoke;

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

  // Job list from smoke_jobs.py: a header line
  // "mode length tag source_words expected_words status rsp_length check_data"
  // followed by the source words and the expected words.
  localparam int MAX_JOBS = 32;

  logic        job_mode [MAX_JOBS];
  int          job_length [MAX_JOBS];
  int          job_tag [MAX_JOBS];
  int          job_source_count [MAX_JOBS];
  int          job_expected_count [MAX_JOBS];
  int          job_status [MAX_JOBS];
  int          job_rsp_length [MAX_JOBS];
  int          job_check [MAX_JOBS];
  int          job_source_base [MAX_JOBS];
  int          job_expected_base [MAX_JOBS];
  logic [63:0] source_pool [MAX_JOBS * 512];
  logic [63:0] expected_pool [MAX_JOBS * 512];
  int          job_total = 0;
  int          source_used = 0;
  int          expected_used = 0;
  string       path;
  int          file;
  int          fields;
  int          mode;

  initial begin
    if (!$value$plusargs("jobs=%s", path)) $fatal(1, "no +jobs= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (job_total < MAX_JOBS) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", mode, job_length[job_total], job_tag[job_total],
                       job_source_count[job_total], job_expected_count[job_total], job_status[job_total],
                       job_rsp_length[job_total], job_check[job_total]);
      if (fields != 8) break;
      job_mode[job_total]          = mode[0];
      job_source_base[job_total]   = source_used;
      job_expected_base[job_total] = expected_used;
      for (int i = 0; i < job_source_count[job_total]; i++) begin
        void'($fscanf(file, "%h\n", source_pool[source_used]));
        source_used++;
      end
      for (int i = 0; i < job_expected_count[job_total]; i++) begin
        void'($fscanf(file, "%h\n", expected_pool[expected_used]));
        expected_used++;
      end
      job_total++;
    end
    $fclose(file);
    if (job_total == 0) $fatal(1, "no jobs in %s", path);
  end

  // Two passes over the list: full rate, then with stalls on every port
  typedef enum {GAP, COMMAND, RUNNING} phase_t;

  phase_t phase = GAP;
  int     pass = 0;
  int     job = 0;
  int     gap = 4;
  int     src_sent = 0;
  int     dst_seen = 0;
  int     start_cycle = 0;
  logic   started = 1'b0;
  int     cycle = 0;
  int     errors = 0;
  int     jobs_done = 0;
  int     words_checked = 0;
  logic   next_cmd_valid = 1'b0;
  logic   next_src_valid = 1'b0;
  logic   next_dst_ready = 1'b0;
  logic   next_rsp_ready = 1'b0;
  logic   finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("pass %0d job %0d tag %0d: %s", pass, job, job_tag[job], message);
  endtask

  always @(posedge clk) begin
    if (rst_core_n && !finished) begin
      if (cmd_valid && cmd_ready) begin
        phase    = RUNNING;
        src_sent = 0;
        dst_seen = 0;
        started  = 1'b0;
      end

      if (src_valid && src_ready) begin
        if (!started) start_cycle = cycle;
        started = 1'b1;
        src_sent++;
      end

      if (dst_valid && dst_ready) begin
        if (dst_seen >= job_expected_count[job]) begin
          fail("extra dst word");
        end else begin
          if (job_check[job] != 0 && dst_data !== expected_pool[job_expected_base[job] + dst_seen]) begin
            fail($sformatf("dst word %0d %h expected %h", dst_seen, dst_data, expected_pool[job_expected_base[job] + dst_seen]));
          end
          if (dst_last !== (dst_seen == job_expected_count[job] - 1)) fail($sformatf("dst_last %b on word %0d", dst_last, dst_seen));
          if (job_check[job] != 0) words_checked++;
          dst_seen++;
        end
      end

      if (rsp_valid && rsp_ready) begin
        if (dst_seen != job_expected_count[job]) fail($sformatf("rsp after %0d of %0d dst words", dst_seen, job_expected_count[job]));
        if (src_sent != job_source_count[job]) fail($sformatf("rsp after %0d of %0d src words", src_sent, job_source_count[job]));
        if (rsp_status != 3'(job_status[job])) fail($sformatf("rsp_status %0d expected %0d", rsp_status, job_status[job]));
        if (rsp_length != 13'(job_rsp_length[job])) fail($sformatf("rsp_length %0d expected %0d", rsp_length, job_rsp_length[job]));
        if (rsp_tag != 8'(job_tag[job])) fail($sformatf("rsp_tag %0d", rsp_tag));
        $display("pass %0d tag %2d %s length %4d: status %0d length %4d, %0d cycles from first src word to rsp",
                 pass, job_tag[job], job_mode[job] ? "expand  " : "compress", job_length[job], rsp_status, rsp_length,
                 cycle - start_cycle);
        jobs_done++;
        job++;
        if (job == job_total) begin
          job = 0;
          pass++;
        end
        phase = GAP;
        gap   = 2;
      end

      if (cycle > 200000) begin
        fail("timeout");
        finished = 1'b1;
      end
      if (pass == 2) finished = 1'b1;
    end

    next_cmd_valid = 1'b0;
    next_src_valid = 1'b0;
    if (rst_core_n && !finished) begin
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
        RUNNING: next_src_valid = (src_sent < job_source_count[job]) && (pass == 0 || $urandom_range(0, 3) != 0);
        default: ;
      endcase
    end
    next_dst_ready = (pass == 0) || ($urandom_range(0, 3) != 0);
    next_rsp_ready = (pass == 0) || ($urandom_range(0, 1) != 0);
    cycle++;
  end

  always @(negedge clk) begin
    if (cycle == 4) rst_core_n = 1'b1;
    cmd_valid  = next_cmd_valid;
    cmd_mode   = job_mode[job];
    cmd_length = 13'(job_length[job]);
    cmd_tag    = 8'(job_tag[job]);
    src_valid  = next_src_valid;
    src_data   = source_pool[job_source_base[job] + (src_sent % 512)];
    dst_ready  = next_dst_ready;
    rsp_ready  = next_rsp_ready;
    if (finished) begin
      $display("jobs %0d, dst words compared %0d", jobs_done, words_checked);
      if (errors != 0 || jobs_done != 2 * job_total) begin
        $display("FAIL tb_lane_smoke errors %0d", errors);
        $fatal(1);
      end
      $display("PASS tb_lane_smoke");
      $finish;
    end
  end

endmodule
