// Unit testbench of lzc_top with stand-in lanes, a NoC memory model and an AXI4-Lite master

`timescale 1ns / 1ps

module lzc_top_tb;

  // Clocks and resets
  // clk_cfg rises with every other clk_core edge, set in the same process so
  // both domains see one another's flops before the edge.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #0.5 clk_core = 1'b1;
      clk_cfg = 1'b1;
      #0.5 clk_core = 1'b0;
      #0.5 clk_core = 1'b1;
      clk_cfg = 1'b0;
      #0.5 clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic         noc_awvalid, noc_awready;
  logic [3:0]   noc_awid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic         noc_wvalid, noc_wready;
  logic [255:0] noc_wdata;
  logic [31:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bvalid, noc_bready;
  logic [3:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_arvalid, noc_arready;
  logic [3:0]   noc_arid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_rvalid, noc_rready;
  logic [3:0]   noc_rid;
  logic [255:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         cfg_awvalid = 1'b0, cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0, cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid, cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0, cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid, cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         irq;
  logic [3:0]   sts_lane_busy, sts_desc_level, sts_cmpl_level;
  logic [23:0]  scan_out;

  lzc_top u_dut (
    .clk_core (clk_core), .clk_cfg (clk_cfg), .rst_core_n (rst_core_n), .rst_cfg_n (rst_cfg_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (24'd0), .scan_out (scan_out),
    .noc_awvalid (noc_awvalid), .noc_awready (noc_awready), .noc_awid (noc_awid),
    .noc_awaddr (noc_awaddr), .noc_awlen (noc_awlen),
    .noc_wvalid (noc_wvalid), .noc_wready (noc_wready), .noc_wdata (noc_wdata),
    .noc_wstrb (noc_wstrb), .noc_wlast (noc_wlast),
    .noc_bvalid (noc_bvalid), .noc_bready (noc_bready), .noc_bid (noc_bid), .noc_bresp (noc_bresp),
    .noc_arvalid (noc_arvalid), .noc_arready (noc_arready), .noc_arid (noc_arid),
    .noc_araddr (noc_araddr), .noc_arlen (noc_arlen),
    .noc_rvalid (noc_rvalid), .noc_rready (noc_rready), .noc_rid (noc_rid),
    .noc_rdata (noc_rdata), .noc_rresp (noc_rresp), .noc_rlast (noc_rlast),
    .cfg_awvalid (cfg_awvalid), .cfg_awready (cfg_awready), .cfg_awaddr (cfg_awaddr),
    .cfg_wvalid (cfg_wvalid), .cfg_wready (cfg_wready), .cfg_wdata (cfg_wdata), .cfg_wstrb (cfg_wstrb),
    .cfg_bvalid (cfg_bvalid), .cfg_bready (cfg_bready), .cfg_bresp (cfg_bresp),
    .cfg_arvalid (cfg_arvalid), .cfg_arready (cfg_arready), .cfg_araddr (cfg_araddr),
    .cfg_rvalid (cfg_rvalid), .cfg_rready (cfg_rready), .cfg_rdata (cfg_rdata), .cfg_rresp (cfg_rresp),
    .irq (irq), .sts_lane_busy (sts_lane_busy), .sts_desc_level (sts_desc_level),
    .sts_cmpl_level (sts_cmpl_level)
  );

  // Failure count and report
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL [cycle %0d] %s", cycle, message);
  endtask

  // NoC memory model
  // 256 KB window of 256-bit beats. Reads of beats in the read error range get
  // SLVERR, bursts that write into the write error range get a SLVERR B.
  localparam longint WINDOW_BEATS = 64'h2000;

  logic [255:0] memory [longint];
  logic [255:0] expected [longint];
  bit           dont_care [longint];
  longint       read_error_first = -1, read_error_last = -1;
  longint       write_error_first = -1, write_error_last = -1;
  bit           noc_random = 1'b0;
  bit           noc_interleave = 1'b1;
  int           noc_reads = 0;
  int           noc_writes = 0;

  function automatic logic [255:0] beat_at(input longint beat);
    return memory.exists(beat) ? memory[beat] : 256'd0;
  endfunction

  function automatic logic [7:0] byte_at(input longint address);
    logic [255:0] value;
    value = beat_at(address >> 5);
    return value[8 * (address % 32) +: 8];
  endfunction

  function automatic logic [63:0] word_at(input longint address);
    logic [63:0] value;
    for (int b = 0; b < 8; b++) begin
      value[8*b +: 8] = byte_at(address + b);
    end
    return value;
  endfunction

  function automatic void expect_byte(input longint address, input logic [7:0] value);
    longint beat;
    beat = address >> 5;
    if (!expected.exists(beat)) begin
      expected[beat] = beat_at(beat);
    end
    expected[beat][8 * (address % 32) +: 8] = value;
  endfunction

  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
  } burst_t;

  burst_t read_queue [4][$];
  int     read_beat [4];
  burst_t write_queue [$];
  int     write_beat = 0;
  logic [1:0] b_queue [$];
  int     next_id = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      noc_arready <= 1'b0;
      noc_awready <= 1'b0;
      noc_wready  <= 1'b0;
      noc_rvalid  <= 1'b0;
      noc_bvalid  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        read_queue[i].delete();
        read_beat[i] = 0;
      end
      write_queue.delete();
      b_queue.delete();
      write_beat = 0;
    end else begin
      // AR
      if (noc_arvalid && noc_arready) begin
        burst_t burst;
        burst.address = noc_araddr;
        burst.length  = noc_arlen;
        if (noc_arid[3:2] != 2'b00) fail("AR ID upper bits set");
        if (noc_arlen > 8'd15) fail($sformatf("AR burst of %0d beats", noc_arlen + 1));
        if (noc_araddr[4:0] != 5'd0) fail("AR address not beat aligned");
        if ((noc_araddr >> 12) != ((noc_araddr + 40'(noc_arlen) * 32) >> 12)) fail("AR burst crosses 4 KB");
        if ((noc_araddr >> 5) + noc_arlen >= WINDOW_BEATS) fail($sformatf("AR outside the window: %h", noc_araddr));
        read_queue[noc_arid[1:0]].push_back(burst);
        noc_reads++;
      end
      noc_arready <= noc_random ? ($urandom % 3 != 0) : 1'b1;

      // R
      if (!noc_rvalid || noc_rready) begin
        int pick;
        pick = -1;
        for (int k = 0; k < 4; k++) begin
          int id;
          id = (next_id + k) % 4;
          if (pick < 0 && read_queue[id].size() != 0) pick = id;
        end
        if (noc_rvalid && noc_rready) begin
          // Beat just taken
          int id;
          id = int'(noc_rid[1:0]);
          if (read_beat[id] == int'(read_queue[id][0].length)) begin
            void'(read_queue[id].pop_front());
            read_beat[id] = 0;
          end else begin
            read_beat[id]++;
          end
          pick = -1;
          for (int k = 0; k < 4; k++) begin
            int candidate;
            candidate = (next_id + k) % 4;
            if (pick < 0 && read_queue[candidate].size() != 0) pick = candidate;
          end
        end
        if (pick >= 0 && !(noc_random && $urandom % 4 == 0)) begin
          longint beat;
          beat = (read_queue[pick][0].address >> 5) + read_beat[pick];
          noc_rvalid <= 1'b1;
          noc_rid    <= 4'(pick);
          noc_rdata  <= beat_at(beat);
          noc_rresp  <= (beat >= read_error_first && beat <= read_error_last) ? 2'b10 : 2'b00;
          noc_rlast  <= (read_beat[pick] == int'(read_queue[pick][0].length));
          if (noc_interleave) next_id = (pick + 1) % 4;
        end else begin
          noc_rvalid <= 1'b0;
        end
      end

      // AW
      if (noc_awvalid && noc_awready) begin
        burst_t burst;
        burst.address = noc_awaddr;
        burst.length  = noc_awlen;
        if (noc_awid[3:2] != 2'b00) fail("AW ID upper bits set");
        if (noc_awlen > 8'd15) fail($sformatf("AW burst of %0d beats", noc_awlen + 1));
        if ((noc_awaddr >> 12) != ((noc_awaddr + 40'(noc_awlen) * 32) >> 12)) fail("AW burst crosses 4 KB");
        write_queue.push_back(burst);
      end
      noc_awready <= noc_random ? ($urandom % 3 != 0) : 1'b1;

      // W
      if (noc_wvalid && noc_wready) begin
        if (write_queue.size() == 0) begin
          fail("W beat before its AW");
        end else begin
          longint beat;
          logic [255:0] value;
          beat = (write_queue[0].address >> 5) + write_beat;
          if (beat >= WINDOW_BEATS) fail($sformatf("W outside the window: beat %h", beat));
          if (!expected.exists(beat)) fail($sformatf("unexpected write to %h", beat * 32));
          value = beat_at(beat);
          for (int b = 0; b < 32; b++) begin
            if (noc_wstrb[b]) value[8*b +: 8] = noc_wdata[8*b +: 8];
          end
          memory[beat] = value;
          noc_writes++;
          if (noc_wlast != (write_beat == int'(write_queue[0].length))) fail("wlast misplaced");
          if (write_beat == int'(write_queue[0].length)) begin
            longint first;
            longint last;
            first = write_queue[0].address >> 5;
            last  = first + write_queue[0].length;
            b_queue.push_back((last >= write_error_first && first <= write_error_last) ? 2'b10 : 2'b00);
            void'(write_queue.pop_front());
            write_beat = 0;
          end else begin
            write_beat++;
          end
        end
      end
      // W before its AW is legal; this model holds such a beat off by waiting
      // for the AW, which a subordinate may do.
      noc_wready <= (write_queue.size() != 0) && !(noc_random && $urandom % 4 == 0);

      // B
      if (noc_bvalid && noc_bready) begin
        void'(b_queue.pop_front());
      end
      if (b_queue.size() != 0) begin
        noc_bvalid <= 1'b1;
        noc_bresp  <= b_queue[0];
        noc_bid    <= 4'd0;
      end else begin
        noc_bvalid <= 1'b0;
      end
    end
  end

  // AXI4-Lite master
  // The master drives and samples at the falling edge of clk_cfg, where every
  // cfg output of the device is stable, so a handshake seen there is the one
  // that the next rising edge performs.
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    address_done = 0;
    data_done    = 0;
    while (!(address_done && data_done)) begin
      address_taken = cfg_awvalid && cfg_awready;
      data_taken    = cfg_wvalid && cfg_wready;
      @(negedge clk_cfg);
      if (address_taken) begin
        address_done = 1;
        cfg_awvalid  = 1'b0;
      end
      if (data_taken) begin
        data_done  = 1;
        cfg_wvalid = 1'b0;
      end
    end
    cfg_bready = 1'b1;
    response_taken = 0;
    while (!response_taken) begin
      response_taken = cfg_bvalid;
      response       = cfg_bresp;
      @(negedge clk_cfg);
    end
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit taken;
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    taken = 0;
    while (!taken) begin
      taken = cfg_arready;
      @(negedge clk_cfg);
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    taken = 0;
    while (!taken) begin
      taken    = cfg_rvalid;
      data     = cfg_rdata;
      response = cfg_rresp;
      @(negedge clk_cfg);
    end
    cfg_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    cfg_write(address, data, 4'hF, response);
    if (response !== expected_response) begin
      fail($sformatf("write %h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    cfg_read(address, data, response);
    if (response !== expected_response || data !== expected_data) begin
      fail($sformatf("read %h: %h/%0d, expected %h/%0d", address, data, response,
                     expected_data, expected_response));
    end
  endtask

  // Descriptors and expected results
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_SRC_LO   = 12'h010;
  localparam logic [11:0] REG_SRC_HI   = 12'h014;
  localparam logic [11:0] REG_DST_LO   = 12'h018;
  localparam logic [11:0] REG_DST_HI   = 12'h01C;
  localparam logic [11:0] REG_DESC     = 12'h020;
  localparam logic [11:0] REG_PUSH     = 12'h024;
  localparam logic [11:0] REG_HEAD     = 12'h030;
  localparam logic [11:0] REG_POP      = 12'h034;

  localparam int OK = 0, RAW = 1, DECODE_ERROR = 2, BUS_ERROR = 3, DESC_ERROR = 4;

  int expected_status [int];
  int expected_length [int];
  int pending = 0;
  bit queue_fill = 0;

  function automatic int standin_bytes(input logic [7:0] tag);
    return 200 + int'(tag[5:0]) * 7;
  endfunction

  // Expected output of the stand-in lane, as in tests/unit/top/lzc_lane.sv
  function automatic logic [63:0] expand_word(input longint source, input int length,
                                              input logic [7:0] tag, input int k);
    int words;
    words = (length + 7) / 8;
    return word_at(source + 8 * (k % words)) ^ {8{tag}} ^ 64'(k);
  endfunction

  task automatic fill_random(input longint address, input int bytes);
    for (longint beat = address >> 5; beat < (address + bytes + 31) >> 5; beat++) begin
      memory[beat] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Pushes one descriptor and records what the page must do. Kind of result
  // follows from the descriptor and the stand-in's tag rule.
  task automatic push_page(input logic [7:0] tag, input bit expand, input int length,
                           input longint source, input longint destination,
                           input bit bus_error = 0);
    logic [1:0] response;
    bit         valid;
    int         status;
    int         out_length;
    // Random destination contents show any byte written past the result
    fill_random(destination, 4096);
    valid = (source % 32 == 0) && (destination % 32 == 0) &&
            (expand ? (length >= 1 && length <= 4096) : (length == 4096));
    if (!valid) begin
      status = DESC_ERROR;
      out_length = 0;
    end else if (bus_error) begin
      status = BUS_ERROR;
      out_length = 0;
    end else if (expand && length == 4096) begin
      status = OK;
      out_length = 4096;
      for (int b = 0; b < 4096; b++) expect_byte(destination + b, byte_at(source + b));
    end else if (expand && tag[6]) begin
      status = DECODE_ERROR;
      out_length = 0;
    end else if (expand) begin
      status = OK;
      out_length = 4096;
      for (int k = 0; k < 512; k++) begin
        logic [63:0] value;
        value = expand_word(source, length, tag, k);
        for (int b = 0; b < 8; b++) expect_byte(destination + 8 * k + b, value[8*b +: 8]);
      end
    end else if (tag[7]) begin
      status = RAW;
      out_length = 4096;
      for (int b = 0; b < 4096; b++) expect_byte(destination + b, byte_at(source + b));
    end else begin
      status = OK;
      out_length = standin_bytes(tag);
      for (int b = 0; b < out_length; b++) expect_byte(destination + b, byte_at(source + b) ^ tag);
    end
    if (bus_error) begin
      for (longint beat = destination >> 5; beat < (destination + 4096) >> 5; beat++) begin
        if (!expected.exists(beat)) expected[beat] = beat_at(beat);
        dont_care[beat] = 1;
      end
    end
    if (expected_status.exists(int'(tag))) fail($sformatf("bench reuses tag %0d", tag));
    expected_status[int'(tag)] = status;
    expected_length[int'(tag)] = out_length;
    pending++;
    while (sts_desc_level == 4'd8 && !queue_fill) begin
      pop_one();
    end
    cfg_write(REG_SRC_LO, 32'(source), 4'hF, response);
    cfg_write(REG_SRC_HI, 32'(source >> 32), 4'hF, response);
    cfg_write(REG_DST_LO, 32'(destination), 4'hF, response);
    cfg_write(REG_DST_HI, 32'(destination >> 32), 4'hF, response);
    cfg_write(REG_DESC, {tag, 7'd0, expand, 3'd0, 13'(length)}, 4'hF, response);
    cfg_write(REG_PUSH, 32'd1, 4'hF, response);
    if (response !== 2'b00) fail($sformatf("push of tag %0d answered %0d", tag, response));
  endtask

  // Pops the head completion record, if there is one, and checks it by tag
  task automatic pop_one();
    logic [31:0] head;
    logic [1:0]  response;
    cfg_read(REG_HEAD, head, response);
    if (head[15]) begin
      int tag;
      tag = int'(head[31:24]);
      if (!expected_status.exists(tag)) begin
        fail($sformatf("completion with unknown tag %0d", tag));
      end else begin
        if (int'(head[18:16]) != expected_status[tag] || int'(head[12:0]) != expected_length[tag]) begin
          fail($sformatf("tag %0d: status %0d length %0d, expected %0d %0d", tag, head[18:16],
                         head[12:0], expected_status[tag], expected_length[tag]));
        end
        expected_status.delete(tag);
        expected_length.delete(tag);
        pending--;
      end
      write_expect(REG_POP, 32'd1, 2'b00);
    end else if (head !== 32'd0) begin
      fail($sformatf("empty completion head reads %h", head));
    end
  endtask

  task automatic collect(input int timeout_cycles = 40000);
    longint start;
    start = cycle;
    while (pending > 0) begin
      pop_one();
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0d completions missing", pending));
        pending = 0;
      end
    end
  endtask

  task automatic check_memory(input string name);
    int mismatches;
    mismatches = 0;
    foreach (expected[beat]) begin
      if (!dont_care.exists(beat) && beat_at(beat) !== expected[beat]) begin
        if (mismatches < 4) begin
          $display("  beat %h: %h, expected %h", beat * 32, beat_at(beat), expected[beat]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d beats differ", name, mismatches));
    expected.delete();
    dont_care.delete();
  endtask

  // Page time per lane from sts_lane_busy
  longint busy_start [4];
  longint longest_page = 0;
  int     most_busy = 0;
  logic [3:0] busy_q = 4'd0;

  always @(posedge clk_core) begin
    busy_q <= sts_lane_busy;
    if ($countones(sts_lane_busy) > most_busy) most_busy = $countones(sts_lane_busy);
    for (int i = 0; i < 4; i++) begin
      if (sts_lane_busy[i] && !busy_q[i]) busy_start[i] = cycle;
      if (!sts_lane_busy[i] && busy_q[i] && rst_core_n) begin
        if (cycle - busy_start[i] > longest_page) longest_page = cycle - busy_start[i];
      end
    end
  end

  // W beats against cycles with a store job running
  longint w_beats = 0;
  longint store_cycles = 0;

  always @(posedge clk_core) begin
    if (noc_wvalid && noc_wready) w_beats++;
    if (u_dut.u_noc_write.active) store_cycles++;
  end

  task automatic lane_stall(input bit value);
    u_dut.u_lane0.stall = value;
    u_dut.u_lane1.stall = value;
    u_dut.u_lane2.stall = value;
    u_dut.u_lane3.stall = value;
  endtask

  function automatic int lane_commands();
    return u_dut.u_lane0.commands + u_dut.u_lane1.commands + u_dut.u_lane2.commands +
           u_dut.u_lane3.commands;
  endfunction

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The release lands half a cycle before the edge that ends the reset, and
  // the access that follows starts in the cycle after that edge.
  task automatic cfg_reset(input int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    $display("test: registers");
    read_expect(REG_ID, 32'h4C5A_4301, 2'b00);
    read_expect(REG_CTRL, 32'd0, 2'b00);
    write_expect(REG_CTRL, 32'hFFFF_FFFF, 2'b00);
    read_expect(REG_CTRL, 32'd1, 2'b00);
    write_expect(REG_CTRL, 32'd0, 2'b00);
    write_expect(REG_SRC_LO, 32'h1234_5678, 2'b00);
    write_expect(REG_SRC_HI, 32'hFFFF_FFAB, 2'b00);
    write_expect(REG_DST_LO, 32'h9ABC_DEF0, 2'b00);
    write_expect(REG_DST_HI, 32'h0000_01CD, 2'b00);
    write_expect(REG_DESC, 32'hA5FF_FFFF, 2'b00);
    read_expect(REG_SRC_LO, 32'h1234_5678, 2'b00);
    read_expect(REG_SRC_HI, 32'h0000_00AB, 2'b00);
    read_expect(REG_DST_LO, 32'h9ABC_DEF0, 2'b00);
    read_expect(REG_DST_HI, 32'h0000_00CD, 2'b00);
    read_expect(REG_DESC, 32'hA501_1FFF, 2'b00);
    read_expect(REG_STATUS, 32'd0, 2'b00);
    read_expect(REG_HEAD, 32'd0, 2'b00);

    // Errors
    write_expect(REG_ID, 32'd5, 2'b10);
    write_expect(REG_STATUS, 32'd5, 2'b10);
    write_expect(REG_HEAD, 32'd5, 2'b10);
    write_expect(12'h00C, 32'd5, 2'b10);
    write_expect(12'h7FC, 32'd5, 2'b10);
    read_expect(REG_PUSH, 32'd0, 2'b10);
    read_expect(REG_POP, 32'd0, 2'b10);
    read_expect(12'h028, 32'd0, 2'b10);
    read_expect(12'hFFC, 32'd0, 2'b10);
    write_expect(REG_POP, 32'd1, 2'b10);
    cfg_write(REG_SRC_LO, 32'hFFFF_FFFF, 4'h7, response);
    if (response !== 2'b10) fail("partial strobe write not answered SLVERR");
    read_expect(REG_SRC_LO, 32'h1234_5678, 2'b00);

    // Reads and writes in one cycle: both must be answered
    fork
      begin
        cfg_write(REG_DST_LO, 32'h0000_0040, 4'hF, response);
        if (response !== 2'b00) fail("concurrent write failed");
      end
      begin
        cfg_read(REG_SRC_LO, data, response);
        if (response !== 2'b00 || data !== 32'h1234_5678) fail("concurrent read failed");
      end
    join
    read_expect(REG_DST_LO, 32'h0000_0040, 2'b00);
    if (sts_desc_level !== 4'd0) fail("descriptor queue not empty");
  endtask

  task automatic test_pages();
    int commands;
    $display("test: compress, expand, RAW and raw expand pages");
    fill_random(40'h0_0000, 4096);
    fill_random(40'h0_1060, 4096);
    fill_random(40'h0_3000, 4096);
    fill_random(40'h0_5000, 1000);
    fill_random(40'h0_6000, 4096);
    commands = lane_commands();
    push_page(8'h05, 1'b0, 4096, 40'h0_0000, 40'h2_0000);
    collect();
    check_memory("compress");
    push_page(8'h3F, 1'b0, 4096, 40'h0_1060, 40'h2_1FE0);
    collect();
    check_memory("compress across 4 KB");
    push_page(8'h11, 1'b1, 1000, 40'h0_5000, 40'h2_3000);
    collect();
    check_memory("expand");
    push_page(8'h81, 1'b0, 4096, 40'h0_3000, 40'h2_4000);
    collect();
    check_memory("RAW compress");
    if (lane_commands() != commands + 4) fail("lanes did not see four commands");
    commands = lane_commands();
    push_page(8'h12, 1'b1, 4096, 40'h0_6000, 40'h2_5020);
    collect();
    check_memory("raw expand");
    if (lane_commands() != commands) fail("a lane was started for a raw expand page");
    push_page(8'h52, 1'b1, 77, 40'h0_5000, 40'h2_6000);
    collect();
    check_memory("DECODE_ERROR");
  endtask

  task automatic test_desc_errors();
    int reads;
    $display("test: DESC_ERROR");
    reads = noc_reads;
    push_page(8'h20, 1'b0, 4095, 40'h0_0000, 40'h2_0000);
    push_page(8'h21, 1'b0, 1000, 40'h0_0000, 40'h2_0000);
    push_page(8'h22, 1'b1, 0,    40'h0_0000, 40'h2_0000);
    push_page(8'h23, 1'b1, 4097, 40'h0_0000, 40'h2_0000);
    push_page(8'h24, 1'b1, 100,  40'h0_0008, 40'h2_0000);
    push_page(8'h25, 1'b0, 4096, 40'h0_0000, 40'h2_0010);
    collect();
    check_memory("DESC_ERROR");
    if (noc_reads != reads) fail("a DESC_ERROR descriptor read memory");
  endtask

  task automatic test_bus_errors();
    $display("test: BUS_ERROR on R and on B");
    fill_random(40'h0_8000, 4096);
    read_error_first = 40'h0_8400 >> 5;
    read_error_last  = 40'h0_8400 >> 5;
    push_page(8'h30, 1'b1, 2000, 40'h0_8000, 40'h2_8000, 1'b1);
    collect();
    read_error_first = -1;
    read_error_last  = -1;
    write_error_first = 40'h2_9800 >> 5;
    write_error_last  = 40'h2_9800 >> 5;
    push_page(8'h31, 1'b1, 4096, 40'h0_8000, 40'h2_9000, 1'b1);
    collect();
    write_error_first = -1;
    write_error_last  = -1;
    check_memory("BUS_ERROR");
  endtask

  task automatic test_mixed(input int count, input bit stalls);
    $display("test: %0d mixed pages, stalls %0d", count, stalls);
    noc_random = stalls;
    lane_stall(stalls);
    // Pages 4352 bytes apart, so sources and destinations never overlap
    for (int p = 0; p < count; p++) begin
      fill_random(40'(p) * 40'h1100 + 40'(p % 3) * 32, 4096);
    end
    for (int p = 0; p < count; p++) begin
      longint source;
      longint destination;
      int     kind;
      logic [7:0] tag;
      source      = 40'h0_0000 + 40'(p) * 40'h1100 + 40'(p % 3) * 32;
      destination = 40'h2_0000 + 40'(p) * 40'h1100 + 40'(p % 5) * 32;
      kind = p % 5;
      tag  = 8'(p) & 8'h3F;
      case (kind)
        0: push_page(tag, 1'b0, 4096, source, destination);
        1: push_page(tag, 1'b1, 1 + ($urandom % 4095), source, destination);
        2: push_page(tag | 8'h80, 1'b0, 4096, source, destination);
        3: push_page(tag, 1'b1, 4096, source, destination);
        default: push_page(tag | 8'h40, 1'b1, 33, source, destination);
      endcase
    end
    collect(200000);
    check_memory("mixed");
    noc_random = 0;
    lane_stall(0);
  endtask

  task automatic test_queue_full();
    logic [1:0] response;
    $display("test: queue full");
    // Completions of faulty descriptors fill the completion queue, then the
    // next eight wait in the descriptor queue, so the ninth push must fail.
    queue_fill = 1;
    for (int t = 0; t < 16; t++) begin
      push_page(8'(8'h60 + t), 1'b0, 1, 40'h0, 40'h2_0000);
    end
    queue_fill = 0;
    repeat (20) @(negedge clk_cfg);
    if (sts_desc_level !== 4'd8 || sts_cmpl_level !== 4'd8) begin
      fail($sformatf("levels %0d and %0d, expected 8 and 8", sts_desc_level, sts_cmpl_level));
    end
    read_expect(REG_STATUS, 32'h0008_0800, 2'b00);
    cfg_write(REG_PUSH, 32'd1, 4'hF, response);
    if (response !== 2'b10) fail("push into a full queue not answered SLVERR");
    write_expect(REG_CTRL, 32'd1, 2'b00);
    repeat (4) @(negedge clk_cfg);
    if (!irq) fail("irq low with completions queued");
    collect();
    repeat (4) @(negedge clk_cfg);
    if (irq) fail("irq high with an empty completion queue");
    write_expect(REG_CTRL, 32'd0, 2'b00);
    check_memory("queue full");
  endtask

  task automatic test_throughput();
    int starved;
    int blocked;
    $display("test: four lanes expanding against back-to-back bursts");
    longest_page = 0;
    most_busy = 0;
    w_beats = 0;
    store_cycles = 0;
    for (int i = 0; i < 8; i++) fill_random(40'h0_0000 + 40'(i) * 40'h1000, 4096);
    for (int i = 0; i < 8; i++) begin
      push_page(8'(8'h10 + i), 1'b1, 3000, 40'h0_0000 + 40'(i) * 40'h1000,
                40'h2_0000 + 40'(i) * 40'h1000);
    end
    collect(100000);
    check_memory("throughput");
    starved = u_dut.u_lane0.src_starved + u_dut.u_lane1.src_starved +
              u_dut.u_lane2.src_starved + u_dut.u_lane3.src_starved;
    blocked = u_dut.u_lane0.dst_blocked + u_dut.u_lane1.dst_blocked +
              u_dut.u_lane2.dst_blocked + u_dut.u_lane3.dst_blocked;
    $display("  longest page %0d cycles (375 src words and 512 dst words), starved %0d, blocked %0d",
             longest_page, starved, blocked);
    $display("  %0d W beats in %0d cycles of store jobs", w_beats, store_cycles);
    if (most_busy != 4) fail($sformatf("only %0d lanes busy at once", most_busy));
    if (starved != 0) fail("a lane waited for src words");
    if (blocked != 0) fail("a lane waited to hand over dst words");
    if (longest_page > 375 + 512 + 8) fail("page took longer than its words");
  endtask

  task automatic test_cfg_reset(input int extra);
    logic [31:0] data;
    logic [1:0]  response;
    $display("test: cfg reset after %0d accesses", 6 + extra);
    // The last access before the reset pushes a faulty descriptor. A replay
    // after the reset would push it a second time.
    cfg_reset(2);
    for (int a = 0; a < extra; a++) begin
      read_expect(REG_ID, 32'h4C5A_4301, 2'b00);
    end
    push_page(8'h70, 1'b0, 5, 40'h0, 40'h2_0000);
    cfg_reset(3);
    cfg_write(REG_CTRL, 32'd1, 4'hF, response);
    if (response !== 2'b00) fail("first write after cfg reset failed");
    read_expect(REG_CTRL, 32'd1, 2'b00);
    read_expect(REG_STATUS, 32'h0001_0000, 2'b00);
    collect();
    write_expect(REG_CTRL, 32'd0, 2'b00);
    read_expect(REG_STATUS, 32'h0000_0000, 2'b00);
    cfg_reset(2);
    cfg_read(REG_ID, data, response);
    if (response !== 2'b00 || data !== 32'h4C5A_4301) fail("first read after cfg reset failed");
  endtask

  task automatic test_cfg_reset_traffic();
    $display("test: cfg reset with pages in flight");
    for (int p = 0; p < 4; p++) begin
      fill_random(40'(p) * 40'h1000, 4096);
    end
    for (int p = 0; p < 4; p++) begin
      push_page(8'(8'h58 + p), p[0], p[0] ? 1500 : 4096, 40'(p) * 40'h1000,
                40'h2_0000 + 40'(p) * 40'h1000);
    end
    cfg_reset(5);
    collect();
    check_memory("pages across cfg reset");
  endtask

  task automatic test_core_reset(input int accesses, input int odd);
    logic [31:0] data;
    logic [1:0]  response;
    $display("test: core reset after %0d accesses, %0d core cycles", accesses, 4 + odd);
    core_reset(4);
    for (int a = 0; a < accesses; a++) begin
      write_expect(REG_CTRL, 32'd1, 2'b00);
    end
    core_reset(4 + odd);
    cfg_read(REG_CTRL, data, response);
    if (response !== 2'b00 || data !== 32'd0) fail($sformatf("first read after core reset: %h/%0d", data, response));
    write_expect(REG_SRC_LO, 32'h0000_1000, 2'b00);
    read_expect(REG_SRC_LO, 32'h0000_1000, 2'b00);
    read_expect(REG_STATUS, 32'd0, 2'b00);
  endtask

  task automatic test_core_reset_traffic();
    $display("test: core reset with pages and an access in flight");
    for (int p = 0; p < 6; p++) begin
      fill_random(40'h0_0000 + 40'(p) * 40'h1000, 4096);
      push_page(8'(8'h50 + p), p[0], p[0] ? 2000 : 4096, 40'h0_0000 + 40'(p) * 40'h1000,
                40'h2_0000 + 40'(p) * 40'h1000);
    end
    repeat (300) @(posedge clk_core);
    fork
      begin
        logic [31:0] data;
        logic [1:0]  response;
        repeat (3) @(posedge clk_core);
        cfg_read(REG_ID, data, response);
        if (!((response === 2'b00 && data === 32'h4C5A_4301) || (response === 2'b10 && data === 32'd0))) begin
          fail($sformatf("read across core reset: %h/%0d", data, response));
        end
      end
      core_reset(7);
    join
    repeat (20) @(posedge clk_core);
    if (sts_desc_level !== 0 || sts_cmpl_level !== 0 || sts_lane_busy !== 0) fail("core reset left queue or lane state");
    if (noc_arvalid || noc_awvalid || noc_wvalid) fail("NoC valid high after core reset");
    expected_status.delete();
    expected_length.delete();
    pending = 0;
    expected.delete();
    dont_care.delete();
    fill_random(40'h0_7000, 4096);
    push_page(8'h5F, 1'b0, 4096, 40'h0_7000, 40'h3_0000);
    collect();
    check_memory("page after core reset");
  endtask

  // Reset checks on the ports
  // Outputs leave flops, so each edge looks at the reset seen by the edge
  // before. A cfg answer already waiting may stay through a core reset, but
  // none may start in it.
  logic rst_cfg_q = 1'b1;
  logic rst_core_q = 1'b1;
  logic rst_core_cfg_q = 1'b1;
  logic bvalid_q = 1'b0;
  logic rvalid_q = 1'b0;

  always @(posedge clk_cfg) begin
    rst_cfg_q      <= rst_cfg_n;
    rst_core_cfg_q <= rst_core_n;
    bvalid_q       <= cfg_bvalid;
    rvalid_q       <= cfg_rvalid;
    if (!rst_cfg_q && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      fail("cfg port active while rst_cfg_n is low");
    end
    if (!rst_core_cfg_q && (cfg_awready || cfg_wready || cfg_arready)) begin
      fail("cfg ready high while rst_core_n is low");
    end
    if (!rst_core_cfg_q && ((cfg_bvalid && !bvalid_q) || (cfg_rvalid && !rvalid_q))) begin
      fail("cfg answer started while rst_core_n is low");
    end
  end

  always @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
    if (!rst_core_q && (noc_arvalid || noc_awvalid || noc_wvalid || noc_rready || noc_bready)) begin
      fail("NoC port active while rst_core_n is low");
    end
  end

  initial begin
    repeat (6) @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    test_registers();
    test_pages();
    test_desc_errors();
    test_bus_errors();
    test_queue_full();
    test_mixed(20, 1'b0);
    test_mixed(20, 1'b1);
    test_throughput();
    test_cfg_reset(0);
    test_cfg_reset(1);
    test_cfg_reset_traffic();
    test_core_reset(3, 0);
    test_core_reset(4, 1);
    test_core_reset(5, 1);
    test_core_reset(6, 0);
    test_core_reset_traffic();
    if (errors == 0) begin
      $display("PASS lzc_top unit bench, %0d cycles", cycle);
    end else begin
      $display("FAIL lzc_top unit bench, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL lzc_top unit bench: timeout");
    $finish;
  end

endmodule
