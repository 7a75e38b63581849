// Stage times of one expand page through the lane, from its first input word

module tb_lane_latency;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_mode = 1'b1;
  logic [12:0] cmd_length = '0;
  logic [7:0]  cmd_tag = 8'd1;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [63:0] src_data;
  logic        dst_valid;
  logic        dst_ready = 1'b1;
  logic [63:0] dst_data;
  logic        dst_last;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [2:0]  rsp_status;
  logic [12:0] rsp_length;
  logic [7:0]  rsp_tag;

  lzc_lane dut (
    .clk_core (clk),
    .*
  );

  always #5 clk = ~clk;

  logic [63:0] source   [512];
  logic [63:0] expected [512];
  int          words;
  int          sent;
  int          received;
  int          errors;
  int          cycle;
  string       name;

  assign src_data = source[sent];

  // First and last cycle of each event, counted from the first input word at the lane's port
  localparam int EVENTS = 12;
  int first_at [EVENTS];
  int last_at  [EVENTS];
  logic seen [EVENTS];
  string label [EVENTS] = '{
    "input word at the lane port",
    "input word into the decoder buffer",
    "group or run chunk issued",
    "piece written to the piece queue",
    "window laid out",
    "window written to the page buffer",
    "output word from the engine",
    "output word at the lane port",
    "engine done",
    "response at the lane port",
    "decoder waits for room",
    "executor idle, queue empty"
  };
  logic happened [EVENTS];

  always_comb begin
    happened[0]  = src_valid && src_ready;
    happened[1]  = dut.u_expand_engine.u_boundary_decoder.take;
    happened[2]  = dut.u_expand_engine.u_boundary_decoder.issue_group || dut.u_expand_engine.u_boundary_decoder.issue_run;
    happened[3]  = dut.u_expand_engine.u_boundary_decoder.piece_valid != '0;
    happened[4]  = dut.u_expand_engine.u_copy_executor.go;
    happened[5]  = dut.u_expand_engine.pb_write_enable;
    happened[6]  = dut.u_expand_engine.dst_valid && dut.u_expand_engine.dst_ready;
    happened[7]  = dst_valid && dst_ready;
    happened[8]  = dut.u_expand_engine.done;
    happened[9]  = rsp_valid && rsp_ready;
    happened[10] = !dut.u_expand_engine.u_boundary_decoder.room && !dut.u_expand_engine.u_boundary_decoder.stopped;
    happened[11] = dut.u_expand_engine.u_copy_executor.running && !dut.u_expand_engine.u_copy_executor.finished &&
                   dut.u_expand_engine.u_copy_executor.queue_level == 2'd0;
  end

  int counted [EVENTS];
  logic started = 1'b0;

  always @(posedge clk) begin
    if (src_valid && src_ready && !started) begin
      started <= 1'b1;
    end
    if (started || (src_valid && src_ready)) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (happened[e]) begin
          if (!seen[e]) begin
            first_at[e] = cycle;
          end
          seen[e]     = 1'b1;
          last_at[e]  = cycle;
          counted[e]  = counted[e] + 1;
        end
      end
      cycle <= cycle + 1;
    end
  end

  // Source and destination
  always @(posedge clk) begin
    if (src_valid && src_ready) begin
      sent <= sent + 1;
      if (sent + 1 == words) src_valid <= 1'b0;
    end
    if (dst_valid && dst_ready) begin
      if (dst_data !== expected[received]) begin
        if (errors < 3) $display("%s: word %0d is %016x, expected %016x", name, received, dst_data, expected[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    string directory;
    int length;
    int timeout;
    if (!$value$plusargs("case=%s", name)) $fatal(1, "no +case");
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    if (!$value$plusargs("length=%d", length)) $fatal(1, "no +length");
    $readmemh({directory, "/", name, ".src"}, source);
    $readmemh({directory, "/", name, ".exp"}, expected);
    words    = (length + 7) / 8;
    sent     = 0;
    received = 0;
    errors   = 0;
    cycle    = 0;
    for (int e = 0; e < EVENTS; e++) begin
      seen[e]    = 1'b0;
      counted[e] = 0;
    end

    repeat (4) @(posedge clk);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk);
    cmd_length <= 13'(length);
    cmd_valid  <= 1'b1;
    while (!(cmd_valid && cmd_ready)) @(posedge clk);
    @(posedge clk);
    cmd_valid <= 1'b0;
    src_valid <= 1'b1;

    timeout = 5000;
    while (!(rsp_valid && rsp_ready) && timeout > 0) begin
      @(posedge clk);
      timeout--;
    end
    @(posedge clk);
    if (timeout == 0 || received != 512 || errors != 0 || rsp_status != 3'd0) begin
      $display("%s: FAIL (words out %0d, errors %0d, status %0d)", name, received, errors, rsp_status);
      $finish;
    end
    $display("%s: page %0d cycles, %0d input words", name, first_at[9], words);
    for (int e = 0; e < EVENTS; e++) begin
      if (seen[e]) begin
        $display("  %-36s first %4d  last %4d  cycles %4d", label[e], first_at[e], last_at[e], counted[e]);
      end else begin
        $display("  %-36s never", label[e]);
      end
    end
    $finish;
  end

endmodule
