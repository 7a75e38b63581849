`timescale 1ns/1ps
// Self-checking top-level testbench of lzc_top
module lzc_tb;

  localparam int MAX_DESCRIPTORS = 256;
  localparam int WORDS = 65536;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SRC_LO_ADDRESS = 12'h010;
  localparam logic [11:0] SRC_HI_ADDRESS = 12'h014;
  localparam logic [11:0] DST_LO_ADDRESS = 12'h018;
  localparam logic [11:0] DST_HI_ADDRESS = 12'h01C;
  localparam logic [11:0] DESC_CTRL_ADDRESS = 12'h020;
  localparam logic [11:0] PUSH_ADDRESS = 12'h024;
  localparam logic [11:0] HEAD_ADDRESS = 12'h030;
  localparam logic [11:0] POP_ADDRESS = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_4301;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_OK = 0;
  localparam int STATUS_RAW = 1;
  localparam int STATUS_DECODE_ERROR = 2;
  localparam int STATUS_BUS_ERROR = 3;
  localparam int STATUS_DESC_ERROR = 4;

  // Stimulus changes this long after the rising edge. Verilator runs the bench's own processes ahead of the
  // design's clocked blocks, so a change right at the edge would be seen by the design in that same edge.
  localparam real DRIVE_SKEW_NS = 0.1;

  localparam int ACCESS_CYCLE_LIMIT = 4000;
  localparam longint PROGRESS_CYCLE_LIMIT = 40000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Run options
  string test = "";
  string case_folder = "tests/cases";
  string case_path = "";
  int seed = 1;
  real period_ns = 0.909;
  real high_ns = 0.455;
  real low_ns = 0.454;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  // Design ports
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [23:0]  scan_in = 0;
  logic [23:0]  scan_out;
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
  logic         cfg_awvalid = 0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = 0;
  logic         cfg_wvalid = 0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = 0;
  logic [3:0]   cfg_wstrb = 0;
  logic         cfg_bvalid;
  logic         cfg_bready = 0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = 0;
  logic         cfg_rvalid;
  logic         cfg_rready = 0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         irq;
  logic [3:0]   sts_lane_busy;
  logic [3:0]   sts_desc_level;
  logic [3:0]   sts_cmpl_level;

  lzc_top dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .noc_awvalid(noc_awvalid), .noc_awready(noc_awready), .noc_awid(noc_awid), .noc_awaddr(noc_awaddr),
    .noc_awlen(noc_awlen),
    .noc_wvalid(noc_wvalid), .noc_wready(noc_wready), .noc_wdata(noc_wdata), .noc_wstrb(noc_wstrb),
    .noc_wlast(noc_wlast),
    .noc_bvalid(noc_bvalid), .noc_bready(noc_bready), .noc_bid(noc_bid), .noc_bresp(noc_bresp),
    .noc_arvalid(noc_arvalid), .noc_arready(noc_arready), .noc_arid(noc_arid), .noc_araddr(noc_araddr),
    .noc_arlen(noc_arlen),
    .noc_rvalid(noc_rvalid), .noc_rready(noc_rready), .noc_rid(noc_rid), .noc_rdata(noc_rdata),
    .noc_rresp(noc_rresp), .noc_rlast(noc_rlast),
    .cfg_awvalid(cfg_awvalid), .cfg_awready(cfg_awready), .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid), .cfg_wready(cfg_wready), .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid), .cfg_bready(cfg_bready), .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid), .cfg_arready(cfg_arready), .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_rready), .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp),
    .irq(irq), .sts_lane_busy(sts_lane_busy), .sts_desc_level(sts_desc_level), .sts_cmpl_level(sts_cmpl_level));

  lzc_tb_noc_memory memory (
    .clk(clk_core), .rst_n(rst_core_n),
    .awvalid(noc_awvalid), .awready(noc_awready), .awid(noc_awid), .awaddr(noc_awaddr), .awlen(noc_awlen),
    .wvalid(noc_wvalid), .wready(noc_wready), .wdata(noc_wdata), .wstrb(noc_wstrb), .wlast(noc_wlast),
    .bvalid(noc_bvalid), .bready(noc_bready), .bid(noc_bid), .bresp(noc_bresp),
    .arvalid(noc_arvalid), .arready(noc_arready), .arid(noc_arid), .araddr(noc_araddr), .arlen(noc_arlen),
    .rvalid(noc_rvalid), .rready(noc_rready), .rid(noc_rid), .rdata(noc_rdata), .rresp(noc_rresp),
    .rlast(noc_rlast));

  // Case data
  int descriptor_count = 0;
  logic [127:0] descriptor_lines [0:MAX_DESCRIPTORS-1];
  logic [127:0] completion_lines [0:MAX_DESCRIPTORS-1];
  logic [7:0] d_tag [0:MAX_DESCRIPTORS-1];
  logic [7:0] d_op [0:MAX_DESCRIPTORS-1];
  logic [15:0] d_length [0:MAX_DESCRIPTORS-1];
  logic [39:0] d_source [0:MAX_DESCRIPTORS-1];
  logic [39:0] d_destination [0:MAX_DESCRIPTORS-1];
  logic [15:0] d_flags [0:MAX_DESCRIPTORS-1];
  bit d_valid [0:MAX_DESCRIPTORS-1];
  bit d_needs_lane [0:MAX_DESCRIPTORS-1];
  bit d_raw_expand [0:MAX_DESCRIPTORS-1];
  bit d_push_tried [0:MAX_DESCRIPTORS-1];
  bit d_pushed [0:MAX_DESCRIPTORS-1];
  bit d_completed [0:MAX_DESCRIPTORS-1];
  bit d_fetched [0:MAX_DESCRIPTORS-1];
  bit d_ambiguous [0:MAX_DESCRIPTORS-1];
  int d_lane [0:MAX_DESCRIPTORS-1];
  int d_fetch_order [0:MAX_DESCRIPTORS-1];
  int d_cycle_limit [0:MAX_DESCRIPTORS-1];
  int d_busy_periods [0:MAX_DESCRIPTORS-1];
  int d_cycles [0:MAX_DESCRIPTORS-1];
  int d_partner_beats [0:MAX_DESCRIPTORS-1];
  int tag_descriptor [0:255];

  int expected_count = 0;
  bit expected_present [0:255];
  int expected_status [0:255];
  int expected_length [0:255];
  bit tag_seen [0:255];
  int completions_seen = 0;

  logic [255:0] expected_words [0:WORDS-1];
  logic [3:0] mask_words [0:WORDS-1];
  int three_byte_tag = -1;
  int compress_cycle_limit = -1;
  int expand_cycle_limit = -1;
  int tag_bound [0:255];
  int tag_encoded_length [0:255];
  string tag_note [0:255];

  // Bench state
  longint core_cycle = 0;
  longint last_completion_cycle = 0;
  bit core_reset_done = 0;
  bit pages_lost_in_reset = 0;
  bit pushes_halted = 0;
  bit pop_enabled = 1;
  int push_refusals = 0;
  int accesses_since_cfg_reset = 0;
  int accesses_since_core_reset = 0;
  logic [31:0] cfg_random_state = 32'h2545_F491;

  // Handshake delays of the AXI4-Lite manager, in clk_cfg cycles: bready and rready are held back below
  // cfg_hold_limit, and with cfg_gap_limit above 1 each valid waits below it before it rises.
  int cfg_hold_limit = 3;
  int cfg_gap_limit = 1;
  int cfg_order = -1;

  // $finish ends the run only after the current time step, so a later BENCH PASS is held back here.
  bit failed = 0;

  function automatic void fail(input string text);
    $display("BENCH FAIL %s: %s (time %0.3f ns, core cycle %0d)", test, text, $realtime, core_cycle);
    failed = 1;
    $finish;
  endfunction

  // A page over its time fails the run but lets it go on, so every slow page of the run is listed.
  function automatic void page_fail(input string text);
    $display("BENCH FAIL %s: %s (core cycle %0d)", test, text, core_cycle);
    failed = 1;
  endfunction

  function automatic int unsigned cfg_random();
    logic [31:0] x;
    x = cfg_random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    cfg_random_state = x;
    return x;
  endfunction

  // Clocks: clk_cfg is clk_core divided by two, rising with every other clk_core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(high_ns);
      clk_core = 0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Status history, one entry for each clk_core cycle
  logic [11:0] status_history [0:1023];
  initial for (int i = 0; i < 1024; i++) status_history[i] = 0;
  always @(posedge clk_core) status_history[core_cycle % 1024] <= {sts_cmpl_level, sts_desc_level, sts_lane_busy};

  // Whether some cycle of [first, last) had the masked status equal to (0), at least (1) or below (2) value
  function automatic bit status_seen(input longint first, input longint last, input logic [11:0] mask,
                                     input logic [11:0] value, input int relation);
    if (last - first > 1000) first = last - 1000;
    for (longint c = first; c < last; c++) begin
      logic [11:0] entry;
      entry = status_history[c % 1024] & mask;
      if (relation == 0 && entry == value) return 1;
      if (relation == 1 && entry >= value) return 1;
      if (relation == 2 && entry < value) return 1;
    end
    return 0;
  endfunction

  // Core side monitors: reset values, levels, irq and lane busy periods
  bit core_checking = 0;
  bit core_reset_before = 0;
  bit irq_known = 0;
  bit irq_enable = 0;
  int irq_known_cycles = 0;
  bit [4:0] irq_expected_history = 0;
  bit [4:0] irq_history = 0;

  bit busy_before [0:3];
  int busy_count [0:3];
  int lane_page [0:3];
  bit lane_page_fresh [0:3];
  int busy_page [0:3];
  int busy_periods = 0;
  bit lane_used [0:3];
  int lanes_busy_together = 0;
  int longest_compress = 0;
  int longest_expand = 0;
  int three_byte_cycles = -1;
  int fetches = 0;

  // Write beats that the write engine reads from an output macro, by lane. Lanes 0 and 2 share output macro 0,
  // lanes 1 and 3 macro 1, so an expanding lane counts the beats of its partner lane i ^ 2 while it is busy.
  localparam int SHARED_MACRO_BEATS = 64;
  int write_lanes [$];
  int bursts_ahead = 0;
  int write_beat_lane = -1;
  int partner_beats [0:3];

  function automatic int output_slot_lane(input logic [3:0] lane, input logic [39:0] address);
    for (int j = 0; j < descriptor_count; j++) begin
      if (!d_push_tried[j] || !d_needs_lane[j] || !expected_present[d_tag[j]]) continue;
      if (address < d_destination[j] || address >= d_destination[j] + 40'd4096) continue;
      return expected_status[d_tag[j]] == STATUS_OK ? int'(lane) : -1;
    end
    return -1;
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      busy_before[i] = 0;
      busy_count[i] = 0;
      lane_page[i] = -1;
      lane_page_fresh[i] = 0;
      busy_page[i] = -1;
      lane_used[i] = 0;
    end
  end

  function automatic string page_kind(input int j);
    if (j < 0) return "unknown";
    if (d_op[j][0] == 0) return "compress";
    return d_raw_expand[j] ? "raw expand" : "expand";
  endfunction

  function automatic string page_name(input int j);
    if (j >= 0 && tag_note[d_tag[j]] != "") return tag_note[d_tag[j]];
    return page_kind(j);
  endfunction

  function automatic string page_detail(input int j);
    string text;
    text = "";
    if (tag_bound[d_tag[j]] > 0) text = $sformatf(", bound %0d", tag_bound[d_tag[j]]);
    if (d_op[j][0] == 1 && d_partner_beats[j] > 0)
      text = {text, $sformatf(", %0d write beats of lane %0d meanwhile", d_partner_beats[j], d_lane[j] ^ 2)};
    return text;
  endfunction

  // Pages of this encoder are held to their own bound and to the specification's limit, and only they make the
  // longest-page figures. Other streams and hand-made pages keep a limit of their own where they have one.
  int pages_judged = 0;
  int pages_over = 0;
  int longest_shared_expand = 0;

  function automatic void judge_page(input int j);
    int cycles;
    int bound;
    int limit;
    cycles = d_cycles[j];
    bound = tag_bound[d_tag[j]];
    limit = d_op[j][0] == 0 ? compress_cycle_limit : expand_cycle_limit;
    if (bound > 0) begin
      pages_judged++;
      if (cycles > bound || (limit > 0 && cycles >= limit)) begin
        pages_over++;
        page_fail($sformatf("page tag %0d (%s) took %0d cycles, its bound is %0d and the limit under %0d", d_tag[j],
                            page_name(j), cycles, bound, limit));
      end
      if (d_op[j][0] == 0 && cycles > longest_compress) longest_compress = cycles;
      if (d_op[j][0] == 1 && cycles > longest_expand) longest_expand = cycles;
      if (d_op[j][0] == 1 && d_partner_beats[j] >= SHARED_MACRO_BEATS && cycles > longest_shared_expand)
        longest_shared_expand = cycles;
    end
    if (d_cycle_limit[j] > 0 && cycles >= d_cycle_limit[j])
      page_fail($sformatf("page tag %0d (%s) took %0d cycles, the limit is under %0d", d_tag[j], page_name(j), cycles,
                          d_cycle_limit[j]));
    if (d_tag[j] == three_byte_tag) three_byte_cycles = cycles;
  endfunction

  always @(posedge clk_core) begin
    if (core_checking && core_reset_before &&
        (irq || sts_lane_busy != 0 || sts_desc_level != 0 || sts_cmpl_level != 0))
      fail($sformatf("during core reset irq %0b sts_lane_busy %b sts_desc_level %0d sts_cmpl_level %0d",
                     irq, sts_lane_busy, sts_desc_level, sts_cmpl_level));

    if (!rst_core_n) begin
      core_checking = 1;
      irq_known = 0;
      irq_known_cycles = 0;
      write_lanes.delete();
      bursts_ahead = 0;
      for (int i = 0; i < 4; i++) begin
        busy_before[i] = 0;
        lane_page_fresh[i] = 0;
      end
    end else if (core_checking) begin
      int together;

      if (sts_desc_level > 8 || sts_cmpl_level > 8)
        fail($sformatf("queue level out of range: sts_desc_level %0d sts_cmpl_level %0d", sts_desc_level, sts_cmpl_level));

      // irq follows IRQ_EN and a non-empty completion queue; the two flops may differ by up to two cycles
      irq_expected_history = {irq_expected_history[3:0], irq_enable && sts_cmpl_level != 0};
      irq_history = {irq_history[3:0], irq};
      if (irq_known) irq_known_cycles++;
      else irq_known_cycles = 0;
      if (irq_known_cycles > 5 && irq_history[2] != irq_expected_history[0] && irq_history[2] != irq_expected_history[1] &&
          irq_history[2] != irq_expected_history[2] && irq_history[2] != irq_expected_history[3] &&
          irq_history[2] != irq_expected_history[4])
        fail($sformatf("irq %0b with IRQ_EN %0b and sts_cmpl_level %0d over five cycles", irq_history[2], irq_enable,
                       sts_cmpl_level));

      // Page fetches: the first burst of a page starts at its source address
      if (noc_arvalid && noc_arready && noc_arid < 4) begin
        int found;
        found = -1;
        for (int j = 0; j < descriptor_count; j++) begin
          if (d_push_tried[j] && d_valid[j] && !d_fetched[j] && d_source[j] == noc_araddr) begin
            if (found < 0) found = j;
            else d_ambiguous[found] = 1;
          end
        end
        if (found >= 0) begin
          d_fetched[found] = 1;
          d_lane[found] = noc_arid;
          d_fetch_order[found] = fetches++;
          lane_page[noc_arid] = found;
          lane_page_fresh[noc_arid] = 1;
        end
      end

      // Write beats by lane. The backpressure runs take beats ahead of their address, and those count for no lane.
      write_beat_lane = -1;
      if (noc_wvalid && noc_wready) begin
        if (write_lanes.size() != 0) begin
          write_beat_lane = write_lanes[0];
          if (noc_wlast) void'(write_lanes.pop_front());
        end else if (noc_wlast) begin
          bursts_ahead++;
        end
      end
      if (noc_awvalid && noc_awready) begin
        if (bursts_ahead > 0) bursts_ahead--;
        else write_lanes.push_back(output_slot_lane(noc_awid, noc_awaddr));
      end

      // Lane busy periods
      together = 0;
      for (int i = 0; i < 4; i++) begin
        if (sts_lane_busy[i]) together++;
        if (sts_lane_busy[i] && write_beat_lane == (i ^ 2)) partner_beats[i]++;
        if (sts_lane_busy[i] && !busy_before[i]) begin
          if (!lane_page_fresh[i]) fail($sformatf("lane %0d turned busy with no page fetched for it", i));
          busy_page[i] = lane_page[i];
          lane_page_fresh[i] = 0;
          if (d_raw_expand[busy_page[i]] && !d_ambiguous[busy_page[i]])
            fail($sformatf("lane %0d started on the raw expand page with tag %0d", i, d_tag[busy_page[i]]));
          d_busy_periods[busy_page[i]]++;
          busy_count[i] = 1;
          partner_beats[i] = 0;
          busy_periods++;
          lane_used[i] = 1;
        end else if (sts_lane_busy[i]) begin
          busy_count[i]++;
        end else if (busy_before[i]) begin
          int j;
          j = busy_page[i];
          d_cycles[j] = busy_count[i];
          d_partner_beats[j] = partner_beats[i];
          $display("page tag %0d (%s) on lane %0d took %0d cycles%s", d_tag[j], page_name(j), i, busy_count[i],
                   page_detail(j));
          if (!d_ambiguous[j]) judge_page(j);
        end
        busy_before[i] = sts_lane_busy[i];
      end
      if (together > lanes_busy_together) lanes_busy_together = together;
    end

    core_reset_before = !rst_core_n;
  end

  // AXI4-Lite monitor on clk_cfg
  bit cfg_checking = 0;
  bit cfg_reset_before = 0;
  bit core_reset_seen_by_cfg = 0;
  int cfg_aw_taken = 0;
  int cfg_w_taken = 0;
  int cfg_b_given = 0;
  int cfg_ar_taken = 0;
  int cfg_r_given = 0;
  logic last_bvalid = 0, last_bready = 0, last_rvalid = 0, last_rready = 0;
  logic [1:0] last_bresp = 0, last_rresp = 0;
  logic [31:0] last_rdata = 0;

  always @(posedge clk_cfg) begin
    if (cfg_checking && (cfg_reset_before || core_reset_seen_by_cfg)) begin
      if (cfg_awready || cfg_wready || cfg_arready)
        fail($sformatf("cfg ready high in reset: awready %0b wready %0b arready %0b (rst_cfg_n %0b rst_core_n %0b)",
                       cfg_awready, cfg_wready, cfg_arready, !cfg_reset_before, !core_reset_seen_by_cfg));
      if (cfg_bvalid || cfg_rvalid)
        fail($sformatf("cfg response in reset: bvalid %0b rvalid %0b (rst_cfg_n %0b rst_core_n %0b)",
                       cfg_bvalid, cfg_rvalid, !cfg_reset_before, !core_reset_seen_by_cfg));
    end

    if (!rst_cfg_n) begin
      cfg_checking = 1;
      cfg_aw_taken = 0;
      cfg_w_taken = 0;
      cfg_b_given = 0;
      cfg_ar_taken = 0;
      cfg_r_given = 0;
    end else if (cfg_checking) begin
      if (last_bvalid && !last_bready && (!cfg_bvalid || cfg_bresp != last_bresp))
        fail("cfg B changed before it was taken");
      if (last_rvalid && !last_rready && (!cfg_rvalid || cfg_rresp != last_rresp || cfg_rdata != last_rdata))
        fail("cfg R changed before it was taken");
      if (cfg_bvalid && cfg_b_given >= cfg_aw_taken)
        fail("cfg B with no write address taken");
      if (cfg_bvalid && cfg_b_given >= cfg_w_taken)
        fail("cfg B with no write data taken");
      if (cfg_rvalid && cfg_r_given >= cfg_ar_taken)
        fail("cfg R with no read taken");
      if (cfg_bvalid && cfg_bready) cfg_b_given++;
      if (cfg_rvalid && cfg_rready) cfg_r_given++;
      if (cfg_awvalid && cfg_awready) cfg_aw_taken++;
      if (cfg_wvalid && cfg_wready) cfg_w_taken++;
      if (cfg_arvalid && cfg_arready) cfg_ar_taken++;
    end

    cfg_reset_before = !rst_cfg_n;
    core_reset_seen_by_cfg = !rst_core_n;
    last_bvalid = cfg_bvalid;
    last_bready = cfg_bready;
    last_bresp = cfg_bresp;
    last_rvalid = cfg_rvalid;
    last_rready = cfg_rready;
    last_rresp = cfg_rresp;
    last_rdata = cfg_rdata;
  end

  // AXI4-Lite manager. Each task starts and ends in the drive slot, DRIVE_SKEW_NS after a rising edge of
  // clk_cfg: it samples the design at the edge and changes its own outputs only in the slot after it.
  longint access_start = 0;
  longint access_end = 0;

  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #(DRIVE_SKEW_NS);
  endtask

  // One thread drives every access, and the access tasks only hand it over and wait for the answer. The tasks are
  // called from many places, and Verilator copies a task's whole body into each caller.
  bit cfg_pending = 0;
  bit cfg_pending_write = 0;
  logic [11:0] cfg_pending_address = 0;
  logic [31:0] cfg_pending_data = 0;
  logic [3:0] cfg_pending_strobes = 0;
  logic [31:0] cfg_answer_data = 0;
  logic [1:0] cfg_answer_response = 0;

  initial begin
    forever begin
      wait (cfg_pending);
      if (cfg_pending_write) drive_write(cfg_pending_address, cfg_pending_data, cfg_pending_strobes, cfg_answer_response);
      else drive_read(cfg_pending_address, cfg_answer_data, cfg_answer_response);
      cfg_pending = 0;
    end
  end

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    cfg_pending_write = 1;
    cfg_pending_address = address;
    cfg_pending_data = data;
    cfg_pending_strobes = strobes;
    cfg_pending = 1;
    wait (!cfg_pending);
    response = cfg_answer_response;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    cfg_pending_write = 0;
    cfg_pending_address = address;
    cfg_pending = 1;
    wait (!cfg_pending);
    data = cfg_answer_data;
    response = cfg_answer_response;
  endtask

  task automatic drive_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response);
    int order;
    int ready_delay;
    int waited;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit answered;

    // Address and data together, address first or data first
    order = cfg_random() % 3;
    if (cfg_order >= 0) order = cfg_order;
    address_done = 0;
    data_done = 0;
    waited = 0;
    if (cfg_gap_limit > 1) repeat (cfg_random() % cfg_gap_limit) cfg_cycle();
    access_start = core_cycle;
    if (address == CTRL_ADDRESS) irq_known = 0;
    if (order != 2) begin
      cfg_awvalid = 1;
      cfg_awaddr = address;
    end
    if (order != 1) begin
      cfg_wvalid = 1;
      cfg_wdata = data;
      cfg_wstrb = strobes;
    end
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      address_taken = cfg_awvalid && cfg_awready;
      data_taken = cfg_wvalid && cfg_wready;
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) fail($sformatf("cfg write of 0x%03h not taken", address));
      if (address_taken) begin
        address_done = 1;
        cfg_awvalid = 0;
        cfg_awaddr = cfg_random();
      end
      if (data_taken) begin
        data_done = 1;
        cfg_wvalid = 0;
        cfg_wdata = cfg_random();
        cfg_wstrb = cfg_random();
      end
      if (order == 1 && address_done && !data_done && !cfg_wvalid) begin
        if (cfg_gap_limit > 1) repeat (cfg_random() % cfg_gap_limit) cfg_cycle();
        cfg_wvalid = 1;
        cfg_wdata = data;
        cfg_wstrb = strobes;
      end
      if (order == 2 && data_done && !address_done && !cfg_awvalid) begin
        if (cfg_gap_limit > 1) repeat (cfg_random() % cfg_gap_limit) cfg_cycle();
        cfg_awvalid = 1;
        cfg_awaddr = address;
      end
    end

    // Response, with bready held back for a cycle or two at times
    ready_delay = cfg_random() % cfg_hold_limit;
    cfg_bready = ready_delay == 0;
    answered = 0;
    while (!answered) begin
      @(posedge clk_cfg);
      if (cfg_bvalid && cfg_bready) begin
        answered = 1;
        response = cfg_bresp;
      end
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) fail($sformatf("cfg write of 0x%03h not answered", address));
      if (answered) cfg_bready = 0;
      if (ready_delay > 0) begin
        ready_delay--;
        if (ready_delay == 0) cfg_bready = 1;
      end
    end
    access_end = core_cycle;
    accesses_since_cfg_reset++;
    accesses_since_core_reset++;
    if (address == CTRL_ADDRESS) begin
      if (response == OKAY && strobes == 4'hF) irq_enable = data[0];
      irq_known = 1;
    end
  endtask

  task automatic drive_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ready_delay;
    int waited;
    bit taken;
    bit answered;

    waited = 0;
    taken = 0;
    if (cfg_gap_limit > 1) repeat (cfg_random() % cfg_gap_limit) cfg_cycle();
    access_start = core_cycle;
    cfg_arvalid = 1;
    cfg_araddr = address;
    while (!taken) begin
      @(posedge clk_cfg);
      taken = cfg_arvalid && cfg_arready;
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) fail($sformatf("cfg read of 0x%03h not taken", address));
    end
    cfg_arvalid = 0;
    cfg_araddr = cfg_random();

    ready_delay = cfg_random() % cfg_hold_limit;
    cfg_rready = ready_delay == 0;
    answered = 0;
    while (!answered) begin
      @(posedge clk_cfg);
      if (cfg_rvalid && cfg_rready) begin
        answered = 1;
        data = cfg_rdata;
        response = cfg_rresp;
      end
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) fail($sformatf("cfg read of 0x%03h not answered", address));
      if (answered) cfg_rready = 0;
      if (ready_delay > 0) begin
        ready_delay--;
        if (ready_delay == 0) cfg_rready = 1;
      end
    end
    access_end = core_cycle;
    accesses_since_cfg_reset++;
    accesses_since_core_reset++;
  endtask

  // Checked accesses
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected);
    logic [1:0] response;
    cfg_write(address, data, strobes, response);
    if (response != expected)
      fail($sformatf("write of 0x%08h with strobes %b to 0x%03h answered %0d, expected %0d", data, strobes, address,
                     response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    cfg_read(address, data, response);
    if (response != expected || data != expected_data)
      fail($sformatf("read of 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d", address, data, response,
                     expected_data, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] response;
    cfg_read(STATUS_ADDRESS, value, response);
    if (response != OKAY) fail($sformatf("STATUS read answered %0d", response));
    if ((value & 32'hFFF0_F0F0) != 0) fail($sformatf("STATUS 0x%08h has unused bits set", value));
    if (!status_seen(access_start, access_end, 12'hFFF, {value[19:16], value[11:8], value[3:0]}, 0))
      fail($sformatf("STATUS 0x%08h matches no cycle of the sts_ outputs during the read", value));
  endtask

  // One more read when the access count since the reset of a domain has the wrong parity
  task automatic set_parity(input int count, input int wanted);
    if (count % 2 != wanted) expect_read(ID_ADDRESS, ID_VALUE, OKAY);
  endtask

  // Descriptors
  task automatic stage_descriptor(input int j);
    expect_write(SRC_LO_ADDRESS, d_source[j][31:0], 4'hF, OKAY);
    expect_write(SRC_HI_ADDRESS, {24'h0, d_source[j][39:32]}, 4'hF, OKAY);
    expect_write(DST_LO_ADDRESS, d_destination[j][31:0], 4'hF, OKAY);
    expect_write(DST_HI_ADDRESS, {24'h0, d_destination[j][39:32]}, 4'hF, OKAY);
    expect_write(DESC_CTRL_ADDRESS, {d_tag[j], d_op[j], 3'b000, d_length[j][12:0]}, 4'hF, OKAY);
  endtask

  // Staging with writes of the changed registers only
  logic [39:0] staged_source = 0;
  logic [39:0] staged_destination = 0;
  logic [31:0] staged_control = 0;
  bit staged_known = 0;

  task automatic stage_changes(input int j);
    logic [31:0] control;
    control = {d_tag[j], d_op[j], 3'b000, d_length[j][12:0]};
    if (!staged_known || staged_source[31:0] != d_source[j][31:0])
      expect_write(SRC_LO_ADDRESS, d_source[j][31:0], 4'hF, OKAY);
    if (!staged_known || staged_source[39:32] != d_source[j][39:32])
      expect_write(SRC_HI_ADDRESS, {24'h0, d_source[j][39:32]}, 4'hF, OKAY);
    if (!staged_known || staged_destination[31:0] != d_destination[j][31:0])
      expect_write(DST_LO_ADDRESS, d_destination[j][31:0], 4'hF, OKAY);
    if (!staged_known || staged_destination[39:32] != d_destination[j][39:32])
      expect_write(DST_HI_ADDRESS, {24'h0, d_destination[j][39:32]}, 4'hF, OKAY);
    if (!staged_known || staged_control != control) expect_write(DESC_CTRL_ADDRESS, control, 4'hF, OKAY);
    staged_source = d_source[j];
    staged_destination = d_destination[j];
    staged_control = control;
    staged_known = 1;
  endtask

  // Push descriptor j; a refused push is retried later with DESC_PUSH alone. wanted_parity >= 0 makes the
  // push the access that leaves the count since a cfg reset (or core reset) with that parity.
  bit push_retry = 0;
  int pushes_meeting_dispatch = 0;

  task automatic push_descriptor(input int j, input int wanted_parity, input bit core_count);
    logic [1:0] response;
    if (!push_retry) begin
      if (test == "crafted") stage_changes(j);
      else stage_descriptor(j);
    end
    if (wanted_parity >= 0)
      set_parity((core_count ? accesses_since_core_reset : accesses_since_cfg_reset) + 1, wanted_parity);
    d_push_tried[j] = 1;
    cfg_write(PUSH_ADDRESS, 32'h0, 4'hF, response);
    if (response == OKAY) begin
      if (!status_seen(access_start, access_end, 12'h0F0, 12'h080, 2))
        fail($sformatf("push of tag %0d taken while sts_desc_level stayed at 8", d_tag[j]));
      d_pushed[j] = 1;
      push_retry = 0;
    end else if (response == SLVERR) begin
      if (!status_seen(access_start, access_end, 12'h0F0, 12'h080, 0))
        fail($sformatf("push of tag %0d refused while sts_desc_level was below 8", d_tag[j]));
      if (status_seen(access_start, access_end, 12'h0F0, 12'h080, 2)) pushes_meeting_dispatch++;
      push_refusals++;
      push_retry = 1;
    end else begin
      fail($sformatf("push of tag %0d answered %0d", d_tag[j], response));
    end
  endtask

  // A descriptor with flag bit 2 waits for every earlier one
  function automatic bit may_push(input int j);
    if (!d_flags[j][2]) return 1;
    for (int i = 0; i < j; i++)
      if (!d_completed[i] && !(core_reset_done && d_flags[i][3])) return 0;
    return 1;
  endfunction

  // Completions
  task automatic check_completion(input logic [31:0] head);
    int tag;
    int status;
    int length;
    int j;
    tag = head[31:24];
    status = head[18:16];
    length = head[12:0];
    j = tag_descriptor[tag];
    if (head[23:19] != 0 || head[14:13] != 0) fail($sformatf("CMPL_HEAD 0x%08h has unused bits set", head));
    if (!expected_present[tag]) begin
      if (j >= 0 && d_flags[j][3] && !core_reset_done && pages_lost_in_reset) begin
        $display("completion of tag %0d before the core reset: status %0d length %0d", tag, status, length);
        return;
      end
      if (j >= 0 && d_flags[j][3] && pages_lost_in_reset)
        fail($sformatf("completion of tag %0d, pushed before the core reset, came after it", tag));
      fail($sformatf("unexpected completion: tag %0d status %0d length %0d", tag, status, length));
    end
    if (tag_seen[tag]) fail($sformatf("second completion of tag %0d: status %0d length %0d", tag, status, length));
    if (status != expected_status[tag] || length != expected_length[tag])
      fail($sformatf("completion of tag %0d: status %0d length %0d, expected status %0d length %0d", tag, status, length,
                     expected_status[tag], expected_length[tag]));
    if (j >= 0 && !d_pushed[j]) fail($sformatf("completion of tag %0d, which was never pushed", tag));
    if (j >= 0 && !d_ambiguous[j]) begin
      if (d_needs_lane[j] && status != STATUS_BUS_ERROR && d_busy_periods[j] != 1)
        fail($sformatf("tag %0d completed with %0d lane busy periods, expected one", tag, d_busy_periods[j]));
      if (!d_needs_lane[j] && d_busy_periods[j] != 0)
        fail($sformatf("tag %0d needs no lane but a lane was busy with it", tag));
    end
    if (j >= 0) check_written(j, status, length);
    if (j >= 0) check_lane_order(j);
    tag_seen[tag] = 1;
    completions_seen++;
    if (j >= 0) d_completed[j] = 1;
    last_completion_cycle = core_cycle;
  endtask

  // Beats written to the page's destination: none after a decode error or a read error, else the whole result
  task automatic check_written(input int j, input int status, input int length);
    int beats;
    int wanted;
    beats = memory.descriptor_write_beats[j];
    wanted = -1;
    if (status == STATUS_DECODE_ERROR || status == STATUS_DESC_ERROR) wanted = 0;
    if (status == STATUS_BUS_ERROR && memory.read_error_given[j]) wanted = 0;
    if (status == STATUS_OK || status == STATUS_RAW) wanted = (length + 31) / 32;
    if (wanted >= 0 && beats != wanted)
      fail($sformatf("tag %0d completed with status %0d length %0d after %0d beats were written to its destination, expected %0d",
                     d_tag[j], status, length, beats, wanted));
    if (memory.descriptor_responses[j] != memory.descriptor_write_bursts[j])
      fail($sformatf("completion of tag %0d before the write response of %0d of its %0d bursts", d_tag[j],
                     memory.descriptor_write_bursts[j] - memory.descriptor_responses[j], memory.descriptor_write_bursts[j]));
  endtask

  // Records of one lane come in the order of its pages
  task automatic check_lane_order(input int j);
    if (d_lane[j] < 0 || d_ambiguous[j]) return;
    for (int i = 0; i < descriptor_count; i++)
      if (i != j && d_lane[i] == d_lane[j] && !d_ambiguous[i] && d_fetch_order[i] < d_fetch_order[j] &&
          !d_completed[i] && expected_present[d_tag[i]] && !(core_reset_done && d_flags[i][3]))
        fail($sformatf("completion of tag %0d on lane %0d before that of tag %0d, which the lane took first", d_tag[j],
                       d_lane[j], d_tag[i]));
  endtask

  // Reads CMPL_HEAD and, when it holds a record and pops are on, checks and pops it; returns whether it did
  bit pop_parity_wanted = 0;
  int pop_parity = 0;

  task automatic collect(output bit popped);
    logic [31:0] head;
    logic [1:0] response;
    popped = 0;
    cfg_read(HEAD_ADDRESS, head, response);
    if (response != OKAY) fail($sformatf("CMPL_HEAD read answered %0d", response));
    if (!head[15]) begin
      if (head != 0) fail($sformatf("CMPL_HEAD 0x%08h without its valid bit is not all zero", head));
      if (!status_seen(access_start, access_end, 12'hF00, 12'h000, 0))
        fail("CMPL_HEAD read empty while sts_cmpl_level never fell to 0 during the read");
      return;
    end
    if (!status_seen(access_start, access_end, 12'hF00, 12'h100, 1))
      fail("CMPL_HEAD read valid while sts_cmpl_level stayed 0 during the read");
    if (!pop_enabled) return;
    check_completion(head);
    if (pop_parity_wanted) set_parity(accesses_since_cfg_reset + 1, pop_parity);
    cfg_write(POP_ADDRESS, 32'h0, 4'hF, response);
    if (response != OKAY) fail($sformatf("pop of tag %0d answered %0d", head[31:24], response));
    popped = 1;
  endtask

  function automatic bit all_expected_seen();
    return completions_seen == expected_count;
  endfunction

  function automatic string missing_tags();
    string text;
    text = "";
    for (int t = 0; t < 256; t++) if (expected_present[t] && !tag_seen[t]) text = {text, $sformatf(" %0d", t)};
    return text;
  endfunction

  task automatic check_progress();
    if (core_cycle - last_completion_cycle > PROGRESS_CYCLE_LIMIT)
      fail($sformatf("no completion for %0d cycles; tags still missing:%s", PROGRESS_CYCLE_LIMIT, missing_tags()));
  endtask

  // Resets. Each starts and ends in the drive slot, so the caller's next access is offered in the first cycle
  // with the reset released.
  task automatic reset_cfg_domain(input int hold);
    rst_cfg_n = 0;
    repeat (hold) cfg_cycle();
    rst_cfg_n = 1;
    accesses_since_cfg_reset = 0;
  endtask

  task automatic reset_core_domain(input int hold, input bit off_cfg_edge);
    if (off_cfg_edge) begin
      @(posedge clk_core);
      #(DRIVE_SKEW_NS);
    end
    rst_core_n = 0;
    core_reset_done = 1;
    push_retry = 0;
    memory.drop_flagged_pages();
    repeat (hold) cfg_cycle();
    rst_core_n = 1;
    accesses_since_core_reset = 0;
  endtask

  // After a core reset the queues are empty and the lanes idle
  task automatic check_core_reset_state();
    logic [31:0] value;
    logic [1:0] response;
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS 0x%08h after a core reset", value));
    cfg_read(CTRL_ADDRESS, value, response);
    if (response != OKAY || value[31:1] != 0) fail($sformatf("CTRL read 0x%08h response %0d", value, response));
    irq_enable = value[0];
    irq_known = 1;
  endtask

  // Case files
  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic clear_case();
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      descriptor_lines[i] = '1;
      completion_lines[i] = '1;
    end
    for (int i = 0; i < WORDS; i++) begin
      expected_words[i] = 0;
      mask_words[i] = 4'hF;
    end
    foreach (tag_descriptor[t]) begin
      tag_descriptor[t] = -1;
      expected_present[t] = 0;
      tag_seen[t] = 0;
      tag_bound[t] = 0;
      tag_encoded_length[t] = -1;
      tag_note[t] = "";
    end
  endtask

  task automatic load_case();
    clear_case();
    need_file({case_path, ".mem"});
    need_file({case_path, ".desc"});
    need_file({case_path, ".cmp"});
    need_file({case_path, ".exp"});
    need_file({case_path, ".msk"});
    memory.load({case_path, ".mem"});
    $readmemh({case_path, ".desc"}, descriptor_lines);
    $readmemh({case_path, ".cmp"}, completion_lines);
    $readmemh({case_path, ".exp"}, expected_words);
    $readmemh({case_path, ".msk"}, mask_words);

    read_info();
    parse_case();
  endtask

  // Notes of a case: limits, each page's bound, special tags and the names of the pages
  task automatic read_info();
    int fd;
    string line;
    string key;
    int value;
    int second;

    need_file({case_path, ".info"});
    fd = $fopen({case_path, ".info"}, "r");
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d %d", key, value, second) == 3 && value >= 0 && value < 256) begin
        if (key == "page_bound") tag_bound[value] = second;
        if (key == "encoded_length") tag_encoded_length[value] = second;
      end else if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "expand_3byte_tag") three_byte_tag = value;
        if (key == "cmpl_wrap_first") cmpl_wrap_tag = value;
        if (key == "compress_cycle_limit") compress_cycle_limit = value;
        if (key == "expand_cycle_limit") expand_cycle_limit = value;
      end
      if (line.len() > 4 && line.substr(0, 2) == "tag" && $sscanf(line, "tag%d", value) == 1 && value >= 0 && value < 256)
        tag_note[value] = note_text(line);
    end
    $fclose(fd);
  endtask

  // The words after the tag, without the line end
  function automatic string note_text(input string line);
    int first;
    int last;
    first = 0;
    while (first < line.len() && line[first] != " ") first++;
    last = line.len() - 1;
    while (last > first && (line[last] == "\n" || line[last] == "\r")) last--;
    return first + 1 <= last ? line.substr(first + 1, last) : "";
  endfunction

  task automatic parse_case();
    descriptor_count = 0;
    while (descriptor_count < MAX_DESCRIPTORS && descriptor_lines[descriptor_count] !== '1) begin
      int j;
      logic [127:0] line_value;
      int length;
      j = descriptor_count;
      line_value = descriptor_lines[j];
      d_tag[j] = line_value[127:120];
      d_op[j] = line_value[119:112];
      d_length[j] = line_value[111:96];
      d_source[j] = line_value[95:56];
      d_destination[j] = line_value[55:16];
      d_flags[j] = line_value[15:0];
      length = d_length[j][12:0];
      d_valid[j] = d_source[j][4:0] == 0 && d_destination[j][4:0] == 0 &&
                   (d_op[j][0] == 0 ? length == 4096 : length >= 1 && length <= 4096);
      d_raw_expand[j] = d_valid[j] && d_op[j][0] == 1 && length == 4096;
      d_needs_lane[j] = d_valid[j] && !d_raw_expand[j];
      d_push_tried[j] = 0;
      d_pushed[j] = 0;
      d_completed[j] = 0;
      d_fetched[j] = 0;
      d_ambiguous[j] = 0;
      d_lane[j] = -1;
      d_fetch_order[j] = -1;
      d_busy_periods[j] = 0;
      d_cycles[j] = 0;
      d_partner_beats[j] = 0;
      if (tag_descriptor[d_tag[j]] >= 0) fail($sformatf("tag %0d appears twice in the descriptors", d_tag[j]));
      tag_descriptor[d_tag[j]] = j;
      memory.add_descriptor(d_source[j], d_destination[j], ((length + 31) / 32) * 32, d_flags[j], d_valid[j]);
      descriptor_count++;
    end
    if (descriptor_count == 0) fail("the case has no descriptors");

    expected_count = 0;
    while (expected_count < MAX_DESCRIPTORS && completion_lines[expected_count] !== '1) begin
      logic [127:0] line_value;
      int tag;
      line_value = completion_lines[expected_count];
      tag = line_value[127:120];
      if (expected_present[tag]) fail($sformatf("tag %0d appears twice in the completions", tag));
      expected_present[tag] = 1;
      expected_status[tag] = line_value[119:112];
      expected_length[tag] = line_value[111:96];
      expected_count++;
    end
    for (int j = 0; j < descriptor_count; j++)
      if (expected_present[d_tag[j]] && (expected_status[d_tag[j]] == STATUS_OK || expected_status[d_tag[j]] == STATUS_RAW))
        memory.descriptor_expected_beats[j] = (expected_length[d_tag[j]] + 31) / 32;
    $display("case %s: %0d descriptors, %0d completions", test, descriptor_count, expected_count);
  endtask

  // Reference encoder for the pages the bench makes itself, after the encoder rules of the plan
  localparam int PAGE = 4096;
  localparam int STREAM_LIMIT = 4400;

  logic [7:0] page_bytes [0:PAGE-1];
  logic [7:0] stream_bytes [0:STREAM_LIMIT-1];
  int stream_length = 0;
  logic [7:0] pending_literals [0:63];
  int pending_count = 0;
  int previous_distance = -1;
  logic [15:0] table_entries [0:1023];
  bit table_word_valid [0:255];

  function automatic void put_byte(input logic [7:0] value);
    if (stream_length >= STREAM_LIMIT) fail("bench: reference stream too long");
    stream_bytes[stream_length] = value;
    stream_length++;
  endfunction

  function automatic void put_literals();
    if (pending_count <= 15) begin
      put_byte(8'hE0 | 8'(pending_count));
    end else begin
      put_byte(8'hE0);
      put_byte(8'(pending_count - 16));
    end
    for (int i = 0; i < pending_count; i++) put_byte(pending_literals[i]);
    pending_count = 0;
  endfunction

  function automatic void add_literal(input logic [7:0] value);
    pending_literals[pending_count] = value;
    pending_count++;
    if (pending_count == 64) put_literals();
  endfunction

  function automatic void put_continuation(input int remaining);
    while (remaining > 0) begin
      int piece;
      if (remaining <= 15) begin
        piece = remaining;
        put_byte(8'hF0 | 8'(piece));
      end else begin
        if (remaining <= 271) piece = remaining;
        else if (remaining - 271 >= 4) piece = 271;
        else piece = remaining - 4;
        put_byte(8'hF0);
        put_byte(8'(piece - 16));
      end
      remaining -= piece;
    end
  endfunction

  // Match bytes a first opcode of the given maximum can carry, 0 when it can't
  function automatic int carried_match(input int maximum, input int length);
    int carried;
    if (length <= maximum) return length;
    carried = maximum < length - 4 ? maximum : length - 4;
    return carried >= 3 ? carried : 0;
  endfunction

  function automatic void put_sml_d(input int l, input int carried, input int distance);
    put_byte(8'((l << 6) | ((carried - 3) << 3) | (distance >> 8)));
    put_byte(8'(distance));
  endfunction

  function automatic void put_med_d(input int l, input int carried, input int distance);
    int w;
    w = (distance << 2) | ((carried - 3) & 3);
    put_byte(8'(8'hA0 | (l << 3) | ((carried - 3) >> 2)));
    put_byte(8'(w));
    put_byte(8'(w >> 8));
  endfunction

  function automatic void add_match(input int distance, input int length);
    logic [7:0] literals [0:3];
    int l;
    int sml_maximum;
    int pre_carried;
    bit near;
    bit repeated;

    if (pending_count >= 4) put_literals();
    l = pending_count;
    for (int i = 0; i < l; i++) literals[i] = pending_literals[i];
    pending_count = 0;

    sml_maximum = 10 - 2 * l;
    near = distance <= 1535;
    repeated = distance == previous_distance;
    pre_carried = (repeated && l > 0) ? carried_match(sml_maximum, length) : 0;

    if (repeated && l == 0) begin
      put_continuation(length);
    end else if (pre_carried != 0) begin
      put_byte(8'((l << 6) | ((pre_carried - 3) << 3) | 6));
      for (int i = 0; i < l; i++) put_byte(literals[i]);
      put_continuation(length - pre_carried);
    end else if (near && length <= sml_maximum) begin
      put_sml_d(l, length, distance);
      for (int i = 0; i < l; i++) put_byte(literals[i]);
    end else if (length <= 34) begin
      put_med_d(l, length, distance);
      for (int i = 0; i < l; i++) put_byte(literals[i]);
    end else if (near) begin
      put_sml_d(l, sml_maximum, distance);
      for (int i = 0; i < l; i++) put_byte(literals[i]);
      put_continuation(length - sml_maximum);
    end else begin
      put_med_d(l, length - 4 < 34 ? length - 4 : 34, distance);
      for (int i = 0; i < l; i++) put_byte(literals[i]);
      put_continuation(length - (length - 4 < 34 ? length - 4 : 34));
    end
    previous_distance = distance;
  endfunction

  function automatic logic [15:0] table_lookup(input logic [9:0] index);
    return table_word_valid[index[9:2]] ? table_entries[index] : 16'hFFFF;
  endfunction

  function automatic void table_insert(input logic [9:0] index, input logic [15:0] value);
    if (!table_word_valid[index[9:2]]) begin
      for (int e = 0; e < 4; e++) table_entries[{index[9:2], 2'(e)}] = 16'hFFFF;
      table_word_valid[index[9:2]] = 1;
    end
    table_entries[index] = value;
  endfunction

  // ECO revision
  // +revision=eco runs the bench's encoder with the run flags of the late change and takes the expected data from
  // tests/cases_eco, which the model writes with the same rule.
  string revision = "base";
  bit run_flag [0:1];

  task automatic select_revision();
    bit own_folder;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    if (revision != "base" && revision != "eco") fail($sformatf("unknown revision %s", revision));
    own_folder = $test$plusargs("cases=");
    if (revision == "eco" && !own_folder) case_folder = "tests/cases_eco";
    $display("revision %s, cases from %s", revision, case_folder);
  endtask

  function automatic void clear_run_flags();
    run_flag[0] = 0;
    run_flag[1] = 0;
  endfunction

  // Whether the insert of a port is written. A written insert leaves its port's flag at the run value of its window.
  function automatic bit insert_written(input int port, input int position);
    bit run;
    if (revision != "eco") return 1;
    run = page_bytes[position] == page_bytes[position+1] && page_bytes[position] == page_bytes[position+2] &&
          page_bytes[position] == page_bytes[position+3];
    if (run && run_flag[port]) return 0;
    run_flag[port] = run;
    return 1;
  endfunction

  // The ECO workload names two pages that must run on one lane in a row, the second a zero page right after one
  // that ends in zeros. The compress time of every ECO page is printed, the longest as a figure.
  task automatic check_eco_workload();
    int fd;
    string line;
    string key;
    int first_tag;
    int second_tag;
    int pairs;
    int longest;

    fd = $fopen({case_path, ".info"}, "r");
    pairs = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d %d", key, first_tag, second_tag) == 3 && key == "eco_same_lane") begin
        int first;
        int second;
        first = tag_descriptor[first_tag];
        second = tag_descriptor[second_tag];
        if (first < 0 || second < 0) fail($sformatf("eco_same_lane names tags %0d and %0d without descriptors",
                                                    first_tag, second_tag));
        if (d_lane[first] < 0 || d_lane[first] != d_lane[second] || d_fetch_order[second] != d_fetch_order[first] + 1)
          fail($sformatf("tags %0d and %0d ran on lanes %0d and %0d, fetched %0d and %0d, not in a row on one lane",
                         first_tag, second_tag, d_lane[first], d_lane[second], d_fetch_order[first],
                         d_fetch_order[second]));
        $display("tags %0d and %0d ran in a row on lane %0d", first_tag, second_tag, d_lane[first]);
        pairs++;
      end
    end
    $fclose(fd);
    if (pairs == 0) fail("the ECO workload names no pages for one lane");

    longest = 0;
    for (int j = 0; j < descriptor_count; j++) begin
      if (tag_note[d_tag[j]].len() < 12 || tag_note[d_tag[j]].substr(0, 11) != "compress eco") continue;
      if (d_cycles[j] == 0) fail($sformatf("ECO page tag %0d has no page time", d_tag[j]));
      $display("ECO page tag %0d (%s) on lane %0d: %0d cycles", d_tag[j], tag_note[d_tag[j]], d_lane[j], d_cycles[j]);
      if (d_cycles[j] > longest) longest = d_cycles[j];
    end
    $display("FIGURE eco_compress_page_cycles %0d", longest);
  endtask

  // page_bytes to stream_bytes and stream_length
  function automatic void encode_page();
    int cursor;
    bit previous_chosen;
    int previous_chosen_distance;
    int last_issue;

    for (int w = 0; w < 256; w++) table_word_valid[w] = 0;
    clear_run_flags();
    stream_length = 0;
    pending_count = 0;
    previous_distance = -1;
    cursor = 0;
    previous_chosen = 0;
    previous_chosen_distance = 0;
    last_issue = -3;

    for (int p = 0; p < PAGE; p += 2) begin
      logic [9:0] index [0:1];
      logic [3:0] check [0:1];
      bit look [0:1];
      int distance [0:1];
      int q;
      int d;
      bit chosen;
      bit issued;

      // Hash of both positions
      for (int i = 0; i < 2; i++) begin
        logic [31:0] window;
        logic [31:0] h;
        logic [7:0] folded;
        index[i] = 0;
        check[i] = 0;
        if (p + i <= PAGE - 4) begin
          window = {page_bytes[p+i+3], page_bytes[p+i+2], page_bytes[p+i+1], page_bytes[p+i]};
          h = window * 32'h9E37_79B1;
          index[i] = h[31:22];
          folded = window[7:0] ^ window[15:8] ^ window[23:16] ^ window[31:24];
          check[i] = folded[3:0] ^ folded[7:4];
        end
      end
      look[0] = p <= PAGE - 4;
      look[1] = p + 1 <= PAGE - 4 && !(look[0] && index[0][9] == index[1][9] && index[0][8:2] != index[1][8:2]);

      // Lookups before this pair's inserts, then the inserts with p + 1 last
      for (int i = 0; i < 2; i++) begin
        logic [15:0] entry;
        distance[i] = 0;
        if (look[i]) begin
          entry = table_lookup(index[i]);
          if (entry[15:12] == check[i] && int'(entry[11:0]) < p + i) distance[i] = p + i - int'(entry[11:0]);
        end
      end
      for (int i = 0; i < 2; i++) if (look[i] && insert_written(i, p + i)) table_insert(index[i], {check[i], 12'(p + i)});

      // Chosen candidate, continuation rule, issue rule and parse
      chosen = distance[0] != 0 || distance[1] != 0;
      q = distance[0] != 0 ? p : p + 1;
      d = distance[0] != 0 ? distance[0] : distance[1];
      issued = chosen && !(previous_chosen && previous_chosen_distance == d) && p / 2 - last_issue >= 3;
      if (issued) last_issue = p / 2;
      if (issued && q >= cursor) begin
        int n;
        n = 0;
        while (q + n < PAGE && page_bytes[q+n] == page_bytes[q-d+n]) n++;
        if (n >= 4) begin
          for (int c = cursor; c < q; c++) add_literal(page_bytes[c]);
          add_match(d, n);
          cursor = q + n;
        end
      end
      previous_chosen = chosen;
      previous_chosen_distance = d;
    end

    for (int c = cursor; c < PAGE; c++) add_literal(page_bytes[c]);
    if (pending_count != 0) put_literals();
    put_byte(8'h06);
    repeat (7) put_byte(8'h00);
  endfunction

  // Pages made by the bench
  logic [31:0] page_random_state = 1;

  function automatic logic [31:0] page_random();
    logic [31:0] x;
    x = page_random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    page_random_state = x;
    return x;
  endfunction

  // Page kinds: 0 two byte values, 1 three letters, 2 copies of 35 to 37 bytes from beyond 1535 bytes back,
  // 3 runs of 270 to 299 equal bytes between random bytes, 4 a region of two byte values repeated to the end,
  // 5 random bytes ending in a copy from 2000 bytes back
  function automatic void make_page(input int kind, input int seed);
    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    case (kind)
      0: for (int b = 0; b < PAGE; b++) page_bytes[b] = 8'(page_random() % 2);
      1: for (int b = 0; b < PAGE; b++) page_bytes[b] = 8'h41 + 8'(page_random() % 3);
      2: begin
        int q;
        int k;
        for (int b = 0; b < PAGE; b++) page_bytes[b] = 8'(page_random());
        q = 1900;
        k = 0;
        while (q + 40 < PAGE) begin
          int length;
          int distance;
          length = 35 + k % 3;
          distance = 1540 + int'(page_random() % 200);
          for (int i = 0; i < length; i++) page_bytes[q+i] = page_bytes[q-distance+i];
          q += 150;
          k++;
        end
      end
      5: begin
        int cut;
        cut = 3936 + int'(page_random() % 16);
        for (int b = 0; b < PAGE; b++) page_bytes[b] = b < cut ? 8'(page_random()) : page_bytes[b - 2000];
      end
      4: begin
        int period;
        period = 256 + int'(page_random() % 768);
        for (int b = 0; b < PAGE; b++) page_bytes[b] = b < period ? 8'(page_random() % 2) : page_bytes[b - period];
      end
      default: begin
        int b;
        b = 0;
        while (b < PAGE) begin
          logic [7:0] value;
          int length;
          for (int i = 0; i < 8 && b < PAGE; i++) begin
            page_bytes[b] = 8'(page_random());
            b++;
          end
          value = 8'(page_random());
          length = 270 + int'(page_random() % 30);
          for (int i = 0; i < length && b < PAGE; i++) begin
            page_bytes[b] = value;
            b++;
          end
        end
      end
    endcase
  endfunction

  function automatic logic [7:0] memory_byte(input logic [39:0] address);
    return memory.words[address >> 5][8*address[4:0] +: 8];
  endfunction

  function automatic void set_memory_byte(input logic [39:0] address, input logic [7:0] value);
    memory.words[address >> 5][8*address[4:0] +: 8] = value;
  endfunction

  function automatic void set_expected_byte(input logic [39:0] address, input logic [7:0] value);
    expected_words[address >> 5][8*address[4:0] +: 8] = value;
  endfunction

  // The bench's encoder against the model's streams of a case: every compress page's expected completion, and
  // the destination words of an OK page, before any traffic
  task automatic check_reference_encoder();
    int checked;
    checked = 0;
    for (int j = 0; j < descriptor_count; j++) begin
      int tag;
      if (!d_needs_lane[j] || d_op[j][0] != 0 || d_flags[j][1:0] != 0) continue;
      tag = d_tag[j];
      if (!expected_present[tag]) continue;
      for (int b = 0; b < PAGE; b++) page_bytes[b] = memory_byte(d_source[j] + 40'(b));
      encode_page();
      if (stream_length >= PAGE) begin
        if (expected_status[tag] != STATUS_RAW || expected_length[tag] != PAGE)
          fail($sformatf("bench encoder: tag %0d gives a raw page, the case expects status %0d length %0d", tag,
                         expected_status[tag], expected_length[tag]));
      end else begin
        if (expected_status[tag] != STATUS_OK || expected_length[tag] != stream_length)
          fail($sformatf("bench encoder: tag %0d gives %0d bytes, the case expects status %0d length %0d", tag,
                         stream_length, expected_status[tag], expected_length[tag]));
        for (int b = 0; b < stream_length; b++) begin
          logic [39:0] address;
          address = d_destination[j] + 40'(b);
          if (expected_words[address >> 5][8*address[4:0] +: 8] !== stream_bytes[b])
            fail($sformatf("bench encoder: tag %0d differs from the case at stream byte %0d", tag, b));
        end
      end
      checked++;
    end
    if (checked == 0) fail("bench encoder: no compress page of the case to check it against");
    $display("bench encoder agrees with the case on %0d compress pages", checked);
  endtask

  // Stream of every opcode kind, mostly med_d, written while page_bytes takes the bytes it expands to
  function automatic void make_stream(input int seed);
    int out;
    int previous;

    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    stream_length = 0;
    out = 0;
    previous = -1;
    put_byte(8'hE0);
    put_byte(8'd48);
    for (int i = 0; i < 64; i++) begin
      page_bytes[out] = 8'(page_random());
      put_byte(page_bytes[out]);
      out++;
    end

    while (out < PAGE - 100) begin
      int choice;
      int l;
      int m;
      int d;
      int maximum;

      choice = int'(page_random() % 16);
      l = int'(page_random() % 4);
      m = 0;
      d = previous;
      if (previous < 0 && choice >= 12 && choice < 14) choice = 0;
      if (choice >= 12 && choice < 13 && l == 0) l = 1;
      if (choice >= 13) l = 0;
      maximum = 10 - 2 * l;

      if (choice < 8) begin
        m = 3 + int'(page_random() % 32);
        d = 1 + int'(page_random() % (out < 16383 ? out : 16383));
        put_byte(8'(8'hA0 | (l << 3) | ((m - 3) >> 2)));
        put_byte(8'((d << 2) | ((m - 3) & 3)));
        put_byte(8'(d >> 6));
      end else if (choice < 10) begin
        m = 3 + int'(page_random() % (maximum - 2));
        d = 1 + int'(page_random() % (out < 1535 ? out : 1535));
        put_byte(8'((l << 6) | ((m - 3) << 3) | (d >> 8)));
        put_byte(8'(d));
      end else if (choice < 12) begin
        m = 3 + int'(page_random() % (maximum - 2));
        d = 1 + int'(page_random() % out);
        put_byte(8'((l << 6) | ((m - 3) << 3) | 7));
        put_byte(8'(d));
        put_byte(8'(d >> 8));
      end else if (choice < 13) begin
        m = 3 + int'(page_random() % (maximum - 2));
        put_byte(8'((l << 6) | ((m - 3) << 3) | 6));
      end else if (choice < 14) begin
        m = 1 + int'(page_random() % 79);
        if (m <= 15) begin
          put_byte(8'hF0 | 8'(m));
        end else begin
          put_byte(8'hF0);
          put_byte(8'(m - 16));
        end
      end else if (choice < 15) begin
        put_byte(page_random() % 2 == 0 ? 8'h0E : 8'h16);
      end else begin
        l = 1 + int'(page_random() % 15);
        put_byte(8'hE0 | 8'(l));
      end

      for (int i = 0; i < l; i++) begin
        page_bytes[out] = 8'(page_random());
        put_byte(page_bytes[out]);
        out++;
      end
      for (int i = 0; i < m; i++) begin
        page_bytes[out] = page_bytes[out - d];
        out++;
      end
      if (m != 0) previous = d;
    end

    // Literals up to the page end, then eos
    if (PAGE - out > 15) begin
      put_byte(8'hE0);
      put_byte(8'(PAGE - out - 16));
    end else begin
      put_byte(8'hE0 | 8'(PAGE - out));
    end
    while (out < PAGE) begin
      page_bytes[out] = 8'(page_random());
      put_byte(page_bytes[out]);
      out++;
    end
    put_byte(8'h06);
    repeat (7) put_byte(8'h00);
  endfunction

  // Copy of length bytes at the given distance, into page_bytes
  function automatic void copy_bytes(inout int out, input int distance, input int length);
    for (int i = 0; i < length; i++) begin
      page_bytes[out] = page_bytes[out - distance];
      out++;
    end
  endfunction

  function automatic void put_random_literals(inout int out, input int count);
    for (int i = 0; i < count; i++) begin
      page_bytes[out] = 8'(page_random());
      put_byte(page_bytes[out]);
      out++;
    end
  endfunction

  // Paced streams of 8-byte records, each writing 24 bytes, three cycles of output. The boundary decoder needs
  // three steps a record (two opcodes a step, and one more for the literal run), so a decoder that loses a cycle
  // on every record misses the 580-cycle target. Every opcode writes at least 4 bytes, as this encoder's do, so
  // the target applies.
  // Kind 0 has E5 and 5 literals with the opcode at byte 5 of an input word, then sml_m of 9 and 10 bytes, so
  // each literal opcode starts a group of its own right after a pair of matches. Kind 1 has sml_m of 7, 7 and 6
  // bytes from byte 1, then E4 and 4 literals, so each pair of matches starts right after a literal run.
  function automatic void make_paced_stream(input int kind, input int seed);
    int out;

    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    stream_length = 0;
    out = 0;

    // 100 literals, then sml_d of 4 bytes from 100 back sets the distance for every sml_m
    put_byte(8'hE0);
    put_byte(8'd84);
    put_random_literals(out, 100);
    put_byte(8'h08);
    put_byte(8'd100);
    copy_bytes(out, 100, 4);

    // Record alignment
    while (stream_length % 8 != (kind == 0 ? 5 : 1)) begin
      put_byte(8'hF4);
      copy_bytes(out, 100, 4);
    end

    while (out + 24 < PAGE - 40) begin
      if (kind == 0) begin
        put_byte(8'hE5);
        put_random_literals(out, 5);
        put_byte(8'hF9);
        copy_bytes(out, 100, 9);
        put_byte(8'hFA);
        copy_bytes(out, 100, 10);
      end else begin
        put_byte(8'hF7);
        copy_bytes(out, 100, 7);
        put_byte(8'hF7);
        copy_bytes(out, 100, 7);
        put_byte(8'hF6);
        copy_bytes(out, 100, 6);
        put_byte(8'hE4);
        put_random_literals(out, 4);
      end
    end

    // Matches up to the page end, then eos
    while (out < PAGE) begin
      int length;
      length = PAGE - out > 271 ? 271 : PAGE - out;
      if (length <= 15) begin
        put_byte(8'hF0 | 8'(length));
      end else begin
        put_byte(8'hF0);
        put_byte(8'(length - 16));
      end
      copy_bytes(out, 100, length);
    end
    put_byte(8'h06);
    repeat (7) put_byte(8'h00);
  endfunction

  // Crafted case. Sources and destinations are packed at 32-byte steps, so bursts meet 4 KB boundaries anywhere.
  // A group starts with flag bit 2, so its pages are pushed to idle lanes in quick succession and take lanes 0
  // to 3 in order.
  localparam int PACED_EXPAND_LIMIT = 580;
  localparam int ITEM_COMPRESS = 0;
  localparam int ITEM_ENCODED = 1;
  localparam int ITEM_TAIL = 2;
  localparam int ITEM_MADE = 3;
  localparam int ITEM_BROKEN = 4;
  localparam int ITEM_PACED = 5;

  int made_items = 0;
  longint made_bytes = 0;
  logic [39:0] broken_destination = 0;
  bit broken_allocated = 0;

  function automatic logic [39:0] allocate(input int bytes);
    logic [39:0] address;
    address = 40'(made_bytes);
    made_bytes += (bytes + 31) / 32 * 32;
    if (made_bytes > WORDS * 32) fail("bench: the crafted case does not fit the memory window");
    return address;
  endfunction

  function automatic void set_source_byte(input logic [39:0] address, input logic [7:0] value);
    set_memory_byte(address, value);
    set_expected_byte(address, value);
  endfunction

  // The model writes the bounds of the crafted pages from its own copy of make_page, and the length of each
  // page's stream shows that both made the same page.
  task automatic check_crafted_bound(input int tag);
    if (tag_bound[tag] <= 0) fail($sformatf("crafted.info gives no bound for page tag %0d", tag));
    if (tag_encoded_length[tag] != stream_length)
      fail($sformatf("crafted.info was written for another page tag %0d: its stream is %0d bytes there, %0d here", tag,
                     tag_encoded_length[tag], stream_length));
  endtask

  task automatic add_item(input int item, input int kind, input int seed, input bit lost, input bit group_start);
    logic [39:0] source;
    logic [39:0] destination;
    int tag;
    int op;
    int length;
    int status;
    int result_length;

    tag = made_items + 1;
    op = 1;
    status = STATUS_OK;
    result_length = PAGE;

    case (item)
      ITEM_COMPRESS: begin
        make_page(kind, seed);
        encode_page();
        source = allocate(PAGE);
        destination = allocate(PAGE);
        op = 0;
        length = PAGE;
        if (!lost) check_crafted_bound(tag);
        for (int b = 0; b < PAGE; b++) set_source_byte(source + 40'(b), page_bytes[b]);
        if (stream_length >= PAGE) begin
          status = STATUS_RAW;
          for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
        end else begin
          result_length = stream_length;
          for (int b = 0; b < stream_length; b++) set_expected_byte(destination + 40'(b), stream_bytes[b]);
        end
      end
      ITEM_ENCODED, ITEM_TAIL: begin
        make_page(kind, seed);
        encode_page();
        length = item == ITEM_TAIL ? PAGE - 1 : stream_length;
        source = allocate(length);
        destination = allocate(PAGE);
        for (int b = 0; b < stream_length; b++) set_source_byte(source + 40'(b), stream_bytes[b]);
        for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
        if (item == ITEM_ENCODED && !lost) check_crafted_bound(tag);
      end
      ITEM_MADE, ITEM_PACED: begin
        if (item == ITEM_PACED) make_paced_stream(kind, seed);
        else make_stream(seed);
        length = stream_length;
        source = allocate(length);
        destination = allocate(PAGE);
        for (int b = 0; b < stream_length; b++) set_source_byte(source + 40'(b), stream_bytes[b]);
        for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
        if (item == ITEM_PACED) d_cycle_limit[made_items] = PACED_EXPAND_LIMIT;
      end
      default: begin
        // An early undefined opcode, an early distance past the output, eos alone, and a stream cut in half
        status = STATUS_DECODE_ERROR;
        result_length = 0;
        length = PAGE - 32;
        if (!broken_allocated) broken_destination = allocate(PAGE);
        broken_allocated = 1;
        destination = broken_destination;
        if (kind == 3) make_stream(seed);
        source = allocate(kind == 2 ? 1 : kind == 3 ? stream_length / 2 : length);
        case (kind)
          0: set_source_byte(source, 8'hD0);
          1: begin
            set_source_byte(source, 8'h00);
            set_source_byte(source + 1, 8'h05);
          end
          2: begin
            set_source_byte(source, 8'h06);
            length = 1;
          end
          default: begin
            length = stream_length / 2;
            for (int b = 0; b < length; b++) set_source_byte(source + 40'(b), stream_bytes[b]);
          end
        endcase
      end
    endcase

    if (lost) begin
      for (int w = 0; w < PAGE / 32; w++) mask_words[(destination >> 5) + w] = 0;
    end else begin
      completion_lines[expected_count] = {8'(tag), 8'(status), 16'(result_length), 96'h0};
      expected_count++;
    end
    descriptor_lines[made_items] = {8'(tag), 8'(op), 16'(length), source, destination,
                                    12'h0, lost, group_start, 2'b00};
    made_items++;
  endtask

  // Pages for the lane's own logic. A twin pair is two compress pages with the same issued candidates and match
  // lengths, pushed one after the other, so they run on lanes 0 and 1. The lanes are identical and a compress
  // page keeps its own pace, so both must take the same number of cycles. A lane that loses or gains a cycle on
  // one of them fails the pair, even when both streams are still right.
  localparam int TWIN_RUN_TO_END = 6;
  localparam int TWIN_LAST_WINDOW = 7;
  localparam int TWIN_RANDOM = 8;
  localparam int TWIN_LAST_WORD = 9;
  localparam int TWIN_DENSE_TAIL = 10;

  int twin_first [$];

  // Kind 6 is random bytes up to a cut at 1000 to 1199, then the last of them repeated to the page end, so one
  // match is extended at the write front for most of the page. Kind 8 is random bytes, and kind 7 the same page
  // with the window at 4040 set to bytes 4094, 4095, 4072 and 4073. Position 4094 has no window, and a hash
  // stream that looked it up from the bytes left in its word queue would find position 4040 there.
  // Kind 9 is kind 7 with bytes 4072 and 4073 chosen so that this window falls in the bank word of W(4092), in
  // another entry. Pair 2047 then meets the table word that pair 2046 has just read, which holds position 4040,
  // so a stale lookup of position 4094 finds it even without a read of its own.
  // Kind 10 is random literal runs and copies of 4 to 39 bytes from up to 3000 bytes back, with shorter copies
  // and fewer literals over the last 37 to 396 bytes, so the candidate queue is busy with second reads at the
  // page end.
  function automatic logic [31:0] window_hash(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                                              input logic [7:0] b3);
    return {b3, b2, b1, b0} * 32'h9E37_79B1;
  endfunction

  function automatic void make_lane_page(input int kind, input int seed);
    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    if (kind == TWIN_RUN_TO_END) begin
      int cut;
      cut = 1000 + int'(page_random() % 200);
      for (int b = 0; b < PAGE; b++) page_bytes[b] = b < cut ? 8'(page_random()) : page_bytes[b - 1];
    end else if (kind == TWIN_RANDOM) begin
      for (int b = 0; b < PAGE; b++) page_bytes[b] = 8'(page_random());
    end else if (kind == TWIN_DENSE_TAIL) begin
      int tail;
      int b;
      tail = 3700 + int'(page_random() % 360);
      b = 0;
      while (b < PAGE) begin
        bit literal;
        literal = b < 64;
        if (!literal) literal = int'(page_random() % 4) < (b < tail ? 2 : 1);
        if (literal) begin
          int count;
          count = 1 + int'(page_random() % 5);
          for (int i = 0; i < count && b < PAGE; i++) begin
            page_bytes[b] = 8'(page_random());
            b++;
          end
        end else begin
          int distance;
          int count;
          distance = 1 + int'(page_random() % (b < 3000 ? b : 3000));
          count = 4 + int'(page_random() % (b >= tail ? 20 : 36));
          for (int i = 0; i < count && b < PAGE; i++) begin
            page_bytes[b] = page_bytes[b - distance];
            b++;
          end
        end
      end
    end else begin
      for (int b = 0; b < PAGE; b++) page_bytes[b] = 8'(page_random());
      if (kind == TWIN_LAST_WORD) begin
        logic [31:0] last;
        logic [31:0] h;
        last = window_hash(page_bytes[4092], page_bytes[4093], page_bytes[4094], page_bytes[4095]);
        for (int value = 0; value < 65536; value++) begin
          h = window_hash(page_bytes[4094], page_bytes[4095], 8'(value), 8'(value >> 8));
          if (h[31:24] == last[31:24] && h[23:22] != last[23:22]) begin
            page_bytes[4072] = 8'(value);
            page_bytes[4073] = 8'(value >> 8);
            break;
          end
        end
      end
      page_bytes[4040] = page_bytes[4094];
      page_bytes[4041] = page_bytes[4095];
      page_bytes[4042] = page_bytes[4072];
      page_bytes[4043] = page_bytes[4073];
    end
  endfunction

  task automatic add_twin_page(input int kind, input int seed, input bit group_start);
    logic [39:0] source;
    logic [39:0] destination;
    int tag;
    int status;
    int result_length;

    tag = made_items + 1;
    make_lane_page(kind, seed);
    encode_page();
    check_crafted_bound(tag);
    source = allocate(PAGE);
    destination = allocate(PAGE);
    for (int b = 0; b < PAGE; b++) set_source_byte(source + 40'(b), page_bytes[b]);
    status = STATUS_OK;
    result_length = stream_length;
    if (stream_length >= PAGE) begin
      status = STATUS_RAW;
      result_length = PAGE;
      for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
    end else begin
      for (int b = 0; b < stream_length; b++) set_expected_byte(destination + 40'(b), stream_bytes[b]);
    end
    completion_lines[expected_count] = {8'(tag), 8'(status), 16'(result_length), 96'h0};
    expected_count++;
    descriptor_lines[made_items] = {8'(tag), 8'(0), 16'(PAGE), source, destination, 12'h0, 1'b0, group_start, 2'b00};
    made_items++;
  endtask

  // Digest of the issued candidates of page_bytes, each with its position, distance and match length. A page's
  // compress time follows from these alone, since the literal bytes only pass through the store and the packer.
  function automatic logic [31:0] issue_digest();
    logic [31:0] digest;
    bit previous_chosen;
    int previous_chosen_distance;
    int last_issue;

    for (int w = 0; w < 256; w++) table_word_valid[w] = 0;
    digest = 32'h811C_9DC5;
    previous_chosen = 0;
    previous_chosen_distance = 0;
    last_issue = -3;

    for (int p = 0; p < PAGE; p += 2) begin
      logic [9:0] index [0:1];
      logic [3:0] check [0:1];
      bit look [0:1];
      int distance [0:1];
      int q;
      int d;
      bit chosen;

      for (int i = 0; i < 2; i++) begin
        logic [31:0] window;
        logic [31:0] h;
        logic [7:0] folded;
        index[i] = 0;
        check[i] = 0;
        if (p + i <= PAGE - 4) begin
          window = {page_bytes[p+i+3], page_bytes[p+i+2], page_bytes[p+i+1], page_bytes[p+i]};
          h = window * 32'h9E37_79B1;
          index[i] = h[31:22];
          folded = window[7:0] ^ window[15:8] ^ window[23:16] ^ window[31:24];
          check[i] = folded[3:0] ^ folded[7:4];
        end
      end
      look[0] = p <= PAGE - 4;
      look[1] = p + 1 <= PAGE - 4 && !(look[0] && index[0][9] == index[1][9] && index[0][8:2] != index[1][8:2]);

      for (int i = 0; i < 2; i++) begin
        logic [15:0] entry;
        distance[i] = 0;
        if (look[i]) begin
          entry = table_lookup(index[i]);
          if (entry[15:12] == check[i] && int'(entry[11:0]) < p + i) distance[i] = p + i - int'(entry[11:0]);
        end
      end
      for (int i = 0; i < 2; i++) if (look[i]) table_insert(index[i], {check[i], 12'(p + i)});

      chosen = distance[0] != 0 || distance[1] != 0;
      q = distance[0] != 0 ? p : p + 1;
      d = distance[0] != 0 ? distance[0] : distance[1];
      if (chosen && !(previous_chosen && previous_chosen_distance == d) && p / 2 - last_issue >= 3) begin
        int n;
        n = 0;
        while (q + n < PAGE && page_bytes[q+n] == page_bytes[q-d+n]) n++;
        digest = (digest ^ 32'(q) ^ (32'(d) << 12) ^ (32'(n) << 20)) * 32'h0100_0193;
        last_issue = p / 2;
      end
      previous_chosen = chosen;
      previous_chosen_distance = d;
    end
    return digest;
  endfunction

  // A pair is the same page twice, or two pages that differ in literal bytes alone
  task automatic add_twin_pages(input int kind, input int twin_kind, input int seed);
    logic [31:0] digest;
    twin_first.push_back(made_items);
    add_twin_page(kind, seed, 1);
    digest = issue_digest();
    add_twin_page(twin_kind, seed, 0);
    if (issue_digest() != digest)
      fail($sformatf("bench: the twin pages of kinds %0d and %0d with seed %0d issue different candidates", kind,
                     twin_kind, seed));
  endtask

  task automatic check_twin_pages();
    bit failed_before;
    failed_before = failed;
    foreach (twin_first[k]) begin
      int first;
      int second;
      first = twin_first[k];
      second = first + 1;
      if (!d_completed[first] || !d_completed[second] || d_cycles[first] == 0 || d_cycles[second] == 0)
        fail($sformatf("twin pages tag %0d and %0d were not both timed", d_tag[first], d_tag[second]));
      if (d_lane[first] != 0 || d_lane[second] != 1)
        fail($sformatf("twin pages tag %0d and %0d ran on lanes %0d and %0d, expected 0 and 1", d_tag[first],
                       d_tag[second], d_lane[first], d_lane[second]));
      if (d_cycles[first] != d_cycles[second])
        fail($sformatf("twin pages tag %0d and %0d took %0d cycles on lane 0 and %0d on lane 1", d_tag[first],
                       d_tag[second], d_cycles[first], d_cycles[second]));
    end
    if (!failed && !failed_before) $display("%0d twin pairs took the same time on lanes 0 and 1", twin_first.size());
  endtask

  // Stream of far 3-byte matches with 0 or 1 literals and short literal runs now and then. Two reads a window
  // serve two such matches, so the executor often ends a window early, at any byte of a word. A window of 4
  // bytes or less that starts at byte 3 of its word leaves the word's other bytes to the assembly register.
  function automatic void make_short_stream(input int seed);
    int out;

    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    stream_length = 0;
    out = 0;
    put_byte(8'hE0);
    put_byte(8'd240);
    put_random_literals(out, 256);

    while (out < PAGE - 60) begin
      int l;
      int limit;
      int distance;
      if (page_random() % 10 < 3) begin
        l = 1 + int'(page_random() % 7);
        put_byte(8'hE0 | 8'(l));
        put_random_literals(out, l);
      end
      l = int'(page_random() % 2);
      limit = out < 1535 ? out : 1535;
      distance = 41 + int'(page_random() % (limit - 40));
      put_byte(8'((l << 6) | (distance >> 8)));
      put_byte(8'(distance));
      put_random_literals(out, l);
      copy_bytes(out, distance, 3);
    end

    if (PAGE - out > 15) begin
      put_byte(8'hE0);
      put_byte(8'(PAGE - out - 16));
    end else begin
      put_byte(8'hE0 | 8'(PAGE - out));
    end
    put_random_literals(out, PAGE - out);
    put_byte(8'h06);
    repeat (7) put_byte(8'h00);
  endfunction

  task automatic add_short_stream(input int seed, input bit group_start);
    logic [39:0] source;
    logic [39:0] destination;
    int tag;

    tag = made_items + 1;
    make_short_stream(seed);
    source = allocate(stream_length);
    destination = allocate(PAGE);
    for (int b = 0; b < stream_length; b++) set_source_byte(source + 40'(b), stream_bytes[b]);
    for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
    completion_lines[expected_count] = {8'(tag), 8'(STATUS_OK), 16'(PAGE), 96'h0};
    expected_count++;
    descriptor_lines[made_items] = {8'(tag), 8'(1), 16'(stream_length), source, destination, 12'h0, 1'b0,
                                    group_start, 2'b00};
    made_items++;
  endtask

  task automatic make_case();
    clear_case();
    read_info();
    for (int i = 0; i < WORDS; i++) begin
      for (int b = 0; b < 32; b++) memory.words[i][8*b +: 8] = 8'hC3 ^ 8'(i * 7 + b);
    end
    for (int i = 0; i < WORDS; i++) expected_words[i] = memory.words[i];
    for (int j = 0; j < MAX_DESCRIPTORS; j++) d_cycle_limit[j] = 0;
    made_items = 0;
    made_bytes = 0;
    broken_allocated = 0;
    expected_count = 0;

    // Lost in the reset
    add_item(ITEM_COMPRESS, 2, 11, 1, 0);
    add_item(ITEM_ENCODED, 3, 12, 1, 0);
    add_item(ITEM_COMPRESS, 0, 13, 1, 0);
    add_item(ITEM_MADE, 0, 15, 1, 0);

    // Compress: a repeated two-value region, long copies from far back, long runs, copies from 2000 back at the end
    add_item(ITEM_COMPRESS, 4, 21, 0, 1);
    add_item(ITEM_COMPRESS, 2, 22, 0, 0);
    add_item(ITEM_COMPRESS, 3, 17, 0, 0);
    add_item(ITEM_COMPRESS, 4, 24, 0, 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_COMPRESS, 5, 81 + k, 0, k == 0);

    // Expand: encoder streams of dense short matches, streams read past their eos, hand-made streams
    for (int k = 0; k < 4; k++) add_item(ITEM_ENCODED, k % 2, 31 + k, 0, k == 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_TAIL, k % 2 == 0 ? 3 : 1, 41 + k, 0, k == 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_MADE, 0, 51 + k, 0, k == 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_BROKEN, k, 61 + k, 0, k == 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_MADE, 0, 71 + k, 0, k == 0);

    // Expand at the output rate: each paced stream on every lane
    for (int k = 0; k < 4; k++) add_item(ITEM_PACED, 0, 91 + k, 0, k == 0);
    for (int k = 0; k < 4; k++) add_item(ITEM_PACED, 1, 95 + k, 0, k == 0);

    // The lane's own logic: twin compress pages on lanes 0 and 1, and streams of far 3-byte matches
    add_twin_pages(TWIN_RUN_TO_END, TWIN_RUN_TO_END, 101);
    add_twin_pages(TWIN_RANDOM, TWIN_LAST_WINDOW, 105);
    add_short_stream(107, 1);
    add_short_stream(115, 1);

    // Expand: copies at distance 1 right behind one literal, on every lane
    add_chained_pages();

    // More twin pairs: a stale lookup of position 4094, and second reads in the candidate queue at the page end
    add_twin_pages(TWIN_RANDOM, TWIN_LAST_WORD, 108);
    add_twin_pages(TWIN_DENSE_TAIL, TWIN_DENSE_TAIL, 262);

    parse_case();
  endtask

  // Chained copies
  // Records of one literal and a copy of 7 or 8 bytes at distance 1, as sml_d or pre_d. Most records write 8
  // bytes, so the copy starts at byte 1 of a window and every byte of it comes from byte 0 of the same window.
  // A record of 9 bytes now and then moves the records across the other window bytes.
  function automatic void make_chained_stream(input int seed);
    int out;
    bit repeated;

    page_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (page_random_state == 0) page_random_state = 1;
    stream_length = 0;
    out = 0;
    repeated = 0;

    while (out + 9 <= PAGE - 16) begin
      int length;
      length = page_random() % 4 == 0 ? 8 : 7;
      if (repeated && page_random() % 2 == 0) begin
        put_byte(8'((1 << 6) | ((length - 3) << 3) | 6));
      end else begin
        put_byte(8'((1 << 6) | ((length - 3) << 3)));
        put_byte(8'd1);
      end
      put_random_literals(out, 1);
      copy_bytes(out, 1, length);
      repeated = 1;
    end

    // Literals up to the page end, then eos
    if (PAGE - out > 15) begin
      put_byte(8'hE0);
      put_byte(8'(PAGE - out - 16));
    end else begin
      put_byte(8'hE0 | 8'(PAGE - out));
    end
    put_random_literals(out, PAGE - out);
    put_byte(8'h06);
    repeat (7) put_byte(8'h00);
  endfunction

  task automatic add_chained_item(input int seed, input bit group_start);
    logic [39:0] source;
    logic [39:0] destination;
    int tag;

    tag = made_items + 1;
    make_chained_stream(seed);
    source = allocate(stream_length);
    destination = allocate(PAGE);
    for (int b = 0; b < stream_length; b++) set_source_byte(source + 40'(b), stream_bytes[b]);
    for (int b = 0; b < PAGE; b++) set_expected_byte(destination + 40'(b), page_bytes[b]);
    completion_lines[expected_count] = {8'(tag), 8'(STATUS_OK), 16'(PAGE), 96'h0};
    expected_count++;
    descriptor_lines[made_items] = {8'(tag), 8'd1, 16'(stream_length), source, destination, 12'h0, 1'b0, group_start,
                                    2'b00};
    made_items++;
  endtask

  // A group of four, so each lane expands one
  task automatic add_chained_pages();
    for (int k = 0; k < 4; k++) add_chained_item(101 + k, k == 0);
  endtask

  // Final memory against the expected image, where the mask is 1; words past the mask file are zero
  task automatic compare_memory();
    int wrong;
    wrong = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (mask_words[i] == 0) continue;
      if (memory.words[i] !== expected_words[i]) begin
        if (wrong < 4)
          $display("memory word at 0x%05h: got %064h, expected %064h", i * 32, memory.words[i], expected_words[i]);
        wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%0d memory words differ from the expected image", wrong));
  endtask

  // Start, run and finish
  task automatic start(input bit interrupts);
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (12) cfg_cycle();
    rst_core_n = 1;
    rst_cfg_n = 1;
    accesses_since_cfg_reset = 0;
    accesses_since_core_reset = 0;
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);
    expect_write(CTRL_ADDRESS, {31'h0, interrupts}, 4'hF, OKAY);
    last_completion_cycle = core_cycle;
  endtask

  // One round of the main loop: a push step when one is due, then a collect step
  int next_push = 0;
  int polls = 0;

  task automatic round(output bit pushed, output bit popped);
    pushed = 0;
    if (!pushes_halted && next_push < descriptor_count && may_push(next_push)) begin
      push_descriptor(next_push, -1, 0);
      if (d_pushed[next_push]) begin
        pushed = 1;
        next_push++;
      end
    end
    collect(popped);
    polls++;
    if (polls % 16 == 0) begin
      logic [31:0] value;
      read_status(value);
    end
    check_progress();
  endtask

  task automatic run_until_done();
    bit pushed;
    bit popped;
    while (next_push < descriptor_count || !all_expected_seen()) round(pushed, popped);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    longint quiet_from;

    // Nothing moves once every page has completed
    quiet_from = memory.last_activity;
    repeat (64) cfg_cycle();
    if (memory.last_activity != quiet_from || memory.busy() || noc_arvalid || noc_awvalid || noc_wvalid)
      fail("NoC traffic after the last completion");
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS 0x%08h at the end, expected 0", value));
    if (irq) fail("irq high with an empty completion queue");

    // Lane busy periods against the completions
    for (int j = 0; j < descriptor_count; j++)
      if (d_completed[j] && d_needs_lane[j] && !d_ambiguous[j] && expected_status[d_tag[j]] != STATUS_BUS_ERROR &&
          d_busy_periods[j] != 1)
        fail($sformatf("tag %0d had %0d lane busy periods", d_tag[j], d_busy_periods[j]));

    // Every page with a bound that completed whole on a lane was timed
    for (int j = 0; j < descriptor_count; j++)
      if (d_completed[j] && d_needs_lane[j] && !d_ambiguous[j] && tag_bound[d_tag[j]] > 0 && d_cycles[j] == 0 &&
          (expected_status[d_tag[j]] == STATUS_OK || expected_status[d_tag[j]] == STATUS_RAW))
        fail($sformatf("page tag %0d has a bound but no page time", d_tag[j]));

    compare_memory();
    $display("%0d completions checked, %0d lane busy periods, %0d refused pushes, up to %0d lanes busy together",
             completions_seen, busy_periods, push_refusals, lanes_busy_together);
    $display("%0d pages held to their bounds, %0d over", pages_judged, pages_over);
  endtask

  // Runs
  task automatic run_workload();
    start(1);
    run_until_done();
    finish_run();
    for (int i = 0; i < 4; i++) if (!lane_used[i]) fail($sformatf("lane %0d was never used", i));
    if (lanes_busy_together < 4) fail("the four lanes were never busy together");
    if (longest_compress == 0 || longest_expand == 0) fail("no compress or no expand page was measured");
    if (compress_cycle_limit <= 0 || expand_cycle_limit <= 0) fail("the case gives no page time limits");

    // Output gearbox writes win the output macro over the write engine's burst reads, so an expanding lane keeps
    // its pace while its partner's page is written out.
    if (longest_shared_expand == 0)
      fail($sformatf("no expand page ran beside %0d write beats of the lane sharing its output macro", SHARED_MACRO_BEATS));
    $display("FIGURE compress_page_cycles %0d", longest_compress);
    $display("FIGURE expand_page_cycles %0d", longest_expand);
    $display("FIGURE shared_macro_expand_cycles %0d", longest_shared_expand);
  endtask

  task automatic run_short_matches();
    start(1);
    run_until_done();
    finish_run();
    if (three_byte_tag < 0 || three_byte_cycles < 0) fail("the 3-byte-match page was not measured");
    $display("FIGURE expand_3byte_cycles %0d", three_byte_cycles);
  endtask

  task automatic run_plain();
    start(1);
    run_until_done();
    finish_run();
    if (test == "backpressure") begin
      $display("FIGURE backpressure_compress_page_cycles %0d", longest_compress);
      $display("FIGURE backpressure_expand_page_cycles %0d", longest_expand);
    end
  endtask

  task automatic register_checks();
    logic [31:0] value;

    // Empty completion queue
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);
    expect_write(POP_ADDRESS, 32'h0, 4'hF, SLVERR);

    // Read-only, write-only and unmapped addresses
    expect_write(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(HEAD_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(PUSH_ADDRESS, 32'h0, SLVERR);
    expect_read(POP_ADDRESS, 32'h0, SLVERR);
    expect_read(12'h00C, 32'h0, SLVERR);
    expect_read(12'h028, 32'h0, SLVERR);
    expect_read(12'h038, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_write(12'h00C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);

    // Register widths and partial strobes
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_write(CTRL_ADDRESS, 32'h0000_0001, 4'h1, SLVERR);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_write(SRC_LO_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(SRC_HI_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(DST_LO_ADDRESS, 32'hA5A5_5A5A, 4'hF, OKAY);
    expect_write(DST_HI_ADDRESS, 32'h1234_5678, 4'hF, OKAY);
    expect_write(DESC_CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(DST_LO_ADDRESS, 32'h0000_0000, 4'h3, SLVERR);
    expect_read(SRC_LO_ADDRESS, 32'hFFFF_FFFF, OKAY);
    expect_read(SRC_HI_ADDRESS, 32'h0000_00FF, OKAY);
    expect_read(DST_LO_ADDRESS, 32'hA5A5_5A5A, OKAY);
    expect_read(DST_HI_ADDRESS, 32'h0000_0078, OKAY);
    expect_read(DESC_CTRL_ADDRESS, 32'hFF01_1FFF, OKAY);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS 0x%08h before any push", value));

    // A push or pop with partial strobes has no effect
    stage_descriptor(0);
    expect_write(PUSH_ADDRESS, 32'h0, 4'hE, SLVERR);
    expect_write(POP_ADDRESS, 32'h0, 4'h7, SLVERR);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS 0x%08h after a push with partial strobes", value));
  endtask

  // Invalid descriptors from the tag cmpl_wrap_tag on complete in push order without a lane, so STATUS and
  // CMPL_HEAD have exact expected values after every access.
  int cmpl_wrap_tag = -1;
  int next_wrap = 0;

  task automatic expect_levels(input int held);
    logic [31:0] value;
    logic [3:0] completion_level;
    logic [3:0] descriptor_level;
    repeat (6) cfg_cycle();
    completion_level = held > 8 ? 4'd8 : 4'(held);
    descriptor_level = held > 8 ? 4'(held - 8) : 4'd0;
    read_status(value);
    if (value != {12'h0, completion_level, 4'h0, descriptor_level, 8'h0})
      fail($sformatf("STATUS 0x%08h with %0d invalid descriptors held, expected completion level %0d and descriptor level %0d",
                     value, held, completion_level, descriptor_level));
  endtask

  task automatic push_invalid(input int j, input bit staged, input logic [1:0] expected);
    if (d_needs_lane[j] || d_raw_expand[j]) fail($sformatf("bench: tag %0d is not an invalid descriptor", d_tag[j]));
    if (!staged) stage_descriptor(j);
    d_push_tried[j] = 1;
    expect_write(PUSH_ADDRESS, 32'h0, 4'hF, expected);
    if (expected == OKAY) d_pushed[j] = 1;
  endtask

  task automatic pop_invalid(input int j);
    logic [31:0] head;
    head = {d_tag[j], 5'h0, 3'(STATUS_DESC_ERROR), 1'b1, 15'h0};
    expect_read(HEAD_ADDRESS, head, OKAY);
    check_completion(head);
    expect_write(POP_ADDRESS, 32'h0, 4'hF, OKAY);
  endtask

  // Steps the completion read pointer to the given value with single records, then holds the given number of
  // records and drains them. Past 16 records one push more is refused and pushed again after the first pop.
  task automatic fill_completions(input int pointer, input int records);
    int oldest;
    int held;
    bit refused;

    if (next_wrap + 8 + records >= descriptor_count) fail("the case has too few invalid descriptors");
    while (completions_seen % 8 != pointer) begin
      push_invalid(next_wrap, 0, OKAY);
      expect_levels(1);
      pop_invalid(next_wrap);
      expect_levels(0);
      next_wrap++;
    end

    oldest = next_wrap;
    held = 0;
    for (int k = 0; k < records; k++) begin
      push_invalid(next_wrap, 0, OKAY);
      next_wrap++;
      held++;
      expect_levels(held);
    end
    refused = held == 16;
    if (refused) begin
      push_invalid(next_wrap, 0, SLVERR);
      expect_levels(held);
      expect_read(DESC_CTRL_ADDRESS, {d_tag[next_wrap], d_op[next_wrap], 3'b000, d_length[next_wrap][12:0]}, OKAY);
    end

    while (held > 0) begin
      pop_invalid(oldest);
      oldest++;
      held--;
      if (refused) begin
        push_invalid(next_wrap, 1, OKAY);
        next_wrap++;
        held++;
        refused = 0;
      end
      expect_levels(held);
    end
  endtask

  // Pushes aimed at a dispatch from the full queue. The last write response of each page is held, so a page
  // completes, and its lane takes the head of the queue, a fixed time after the bench releases it. Each push is
  // offered AIM_START cycles after a release point moved over AIM_SPAN cycles either way, so one push is performed
  // in the cycle of the dispatch and must be refused, and the later ones are taken.
  localparam int AIM_START = 40;
  localparam int AIM_SPAN = 8;

  task automatic aim_pushes_at_dispatches();
    bit popped;
    int refusals;
    int taken;
    int refused;
    longint waited_from;

    taken = 0;
    refused = 0;
    memory.hold_final = 1;
    cfg_order = 0;
    for (int offset = -AIM_SPAN; offset <= AIM_SPAN; offset++) begin
      longint start_cycle;
      int j;
      string outcome;

      refusals = push_refusals;
      while (push_refusals == refusals) begin
        if (next_push >= descriptor_count || d_flags[next_push][2]) fail("the case has too few pages for the aimed pushes");
        push_descriptor(next_push, -1, 0);
        if (d_pushed[next_push]) next_push++;
      end
      waited_from = core_cycle;
      while (!memory.final_response_held()) begin
        collect(popped);
        if (core_cycle - waited_from > PROGRESS_CYCLE_LIMIT) fail("no page came to its last write response");
      end

      j = next_push;
      start_cycle = core_cycle;
      fork
        begin
          repeat (AIM_START / 2) cfg_cycle();
          push_descriptor(j, -1, 0);
        end
        begin
          while (core_cycle < start_cycle + AIM_START + offset) @(posedge clk_core);
          memory.final_releases = 1;
        end
      join
      if (d_pushed[j]) begin
        taken++;
        next_push++;
        outcome = "taken";
      end else begin
        refused++;
        outcome = "refused";
      end
      $display("push offered %0d cycles after the release of a page's last write response: %s", -offset, outcome);

      // the dispatch of a refused push's event comes before the queue is filled again
      repeat (32) cfg_cycle();
    end
    memory.hold_final = 0;
    cfg_order = -1;
    if (taken == 0 || refused == 0)
      fail($sformatf("the aimed pushes did not straddle a dispatch: %0d taken, %0d refused", taken, refused));
  endtask

  task automatic run_queue_full();
    bit pushed;
    bit popped;
    logic [31:0] status;
    longint waited_from;

    start(0);
    register_checks();

    // Fill the descriptor queue without popping, with interrupts off
    pop_enabled = 0;
    while (next_push < descriptor_count && push_refusals == 0) round(pushed, popped);
    if (push_refusals == 0) fail("the descriptor queue never refused a push");
    pushes_halted = 1;
    waited_from = core_cycle;
    while (sts_cmpl_level == 0) begin
      cfg_cycle();
      if (core_cycle - waited_from > PROGRESS_CYCLE_LIMIT) fail("no completion while the queue was full");
    end
    repeat (40) cfg_cycle();
    if (irq) fail("irq high with IRQ_EN clear");

    // Completion queue full with pages still finishing behind it: their records wait
    while (sts_cmpl_level != 8) begin
      cfg_cycle();
      if (core_cycle - waited_from > PROGRESS_CYCLE_LIMIT) fail("the completion queue never filled");
    end
    repeat (2000) cfg_cycle();
    read_status(status);
    if (status[19:16] != 8 || status[3:0] != 0)
      fail($sformatf("STATUS 0x%08h with the completion queue held full, expected level 8 and no lane busy", status));


    // Interrupts on, then pops and the refused push again
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    waited_from = core_cycle;
    while (!irq) begin
      cfg_cycle();
      if (core_cycle - waited_from > 16) fail("irq did not rise after IRQ_EN was set");
    end
    pop_enabled = 1;
    pushes_halted = 0;
    last_completion_cycle = core_cycle;
    while (completions_seen < 3) round(pushed, popped);
    expect_write(CTRL_ADDRESS, 32'h0, 4'hF, OKAY);
    while (completions_seen < 8) round(pushed, popped);
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);

    aim_pushes_at_dispatches();

    // Completion queue filled from read pointers 7 and 3, with the lanes idle
    if (cmpl_wrap_tag < 0 || tag_descriptor[cmpl_wrap_tag] < 0) fail("the case names no first invalid descriptor");
    next_wrap = tag_descriptor[cmpl_wrap_tag];
    while (next_push < next_wrap || completions_seen < next_wrap) round(pushed, popped);
    fill_completions(7, 16);
    fill_completions(3, 8);
    next_push = next_wrap;

    run_until_done();
    finish_run();
    expect_write(POP_ADDRESS, 32'h0, 4'hF, SLVERR);
  endtask

  // Bit 3 marks the descriptors pushed before the reset
  function automatic int last_flagged();
    int last;
    last = -1;
    for (int j = 0; j < descriptor_count; j++) if (d_flags[j][3]) last = j;
    return last;
  endfunction

  task automatic push_flagged(input bit core_count);
    bit pushed;
    bit popped;
    int last;
    last = last_flagged();
    if (last < 0) fail("the case has no descriptor with flag bit 3");
    while (next_push < last) round(pushed, popped);

    // Pages in flight: wait for the first write burst before the last push
    if (core_count) begin
      longint waited_from;
      waited_from = core_cycle;
      while (memory.write_beats_seen == 0) begin
        collect(popped);
        check_progress();
        if (core_cycle - waited_from > PROGRESS_CYCLE_LIMIT) fail("no write traffic before the core reset");
      end
    end
    do push_descriptor(last, 1, core_count); while (!d_pushed[last]);
    next_push = last + 1;
  endtask

  task automatic run_reset_cfg();
    bit pushed;
    bit popped;
    logic [31:0] status;
    longint waited_from;

    start(1);

    // First reset after an odd count, the last access a push
    push_flagged(0);
    if (accesses_since_cfg_reset % 2 != 1) fail("bench: odd access count expected before the first cfg reset");
    reset_cfg_domain(7);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);

    // Second reset after an even count, the last access a pop that leaves a record behind, so a replayed pop
    // would lose that record
    waited_from = core_cycle;
    while (sts_cmpl_level < 2) begin
      cfg_cycle();
      if (core_cycle - waited_from > PROGRESS_CYCLE_LIMIT) fail("two completions never stood in the queue together");
    end
    pop_parity_wanted = 1;
    pop_parity = 0;
    popped = 0;
    while (!popped) begin
      collect(popped);
      check_progress();
    end
    pop_parity_wanted = 0;
    if (accesses_since_cfg_reset % 2 != 0) fail("bench: even access count expected before the second cfg reset");
    reset_cfg_domain(5);
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);

    // Third reset after an odd count, right after the last push
    while (next_push < descriptor_count - 1) round(pushed, popped);
    do push_descriptor(descriptor_count - 1, 1, 0); while (!d_pushed[descriptor_count - 1]);
    next_push = descriptor_count;
    if (accesses_since_cfg_reset % 2 != 1) fail("bench: odd access count expected before the third cfg reset");
    reset_cfg_domain(6);
    read_status(status);

    run_until_done();
    finish_run();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    bit answered;

    start(1);

    // First reset in mid-traffic after an odd count, the last access a push; an access in the first cycle after it
    push_flagged(1);
    if (accesses_since_core_reset % 2 != 1) fail("bench: odd access count expected before the first core reset");
    reset_core_domain(7, 1);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    check_core_reset_state();
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);

    // Second reset after an even count, while a read is taken and not yet answered: it is answered SLVERR with data 0
    set_parity(accesses_since_core_reset, 0);
    access_start = core_cycle;
    cfg_arvalid = 1;
    cfg_araddr = ID_ADDRESS;
    taken = 0;
    while (!taken) begin
      @(posedge clk_cfg);
      taken = cfg_arvalid && cfg_arready;
      #(DRIVE_SKEW_NS);
    end
    cfg_arvalid = 0;
    reset_core_domain(6, 0);
    cfg_rready = 1;
    answered = 0;
    while (!answered) begin
      @(posedge clk_cfg);
      if (cfg_rvalid) begin
        answered = 1;
        data = cfg_rdata;
        response = cfg_rresp;
      end
      #(DRIVE_SKEW_NS);
    end
    cfg_rready = 0;
    if (response != SLVERR || data != 0)
      fail($sformatf("read cut by a core reset answered 0x%08h response %0d, expected 0 and SLVERR", data, response));
    check_core_reset_state();

    // Third reset after an odd count, with a write held valid through the reset
    set_parity(accesses_since_core_reset, 1);
    rst_core_n = 0;
    memory.drop_flagged_pages();
    fork
      begin
        repeat (8) cfg_cycle();
        rst_core_n = 1;
      end
    join_none
    repeat (2) cfg_cycle();
    accesses_since_core_reset = 0;
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    if (rst_core_n !== 1) fail("bench: the write finished before the core reset ended");
    expect_read(CTRL_ADDRESS, 32'h1, OKAY);
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);

    run_until_done();
    finish_run();
  endtask

  // Every register after a reset, then partial strobes on every read-write register
  task automatic register_walk();
    logic [31:0] value;
    logic [11:0] writable [0:5];
    logic [31:0] width [0:5];
    writable = '{CTRL_ADDRESS, SRC_LO_ADDRESS, SRC_HI_ADDRESS, DST_LO_ADDRESS, DST_HI_ADDRESS, DESC_CTRL_ADDRESS};
    width = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFF01_1FFF};

    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(CTRL_ADDRESS, {31'h0, irq_enable}, OKAY);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS 0x%08h after reset", value));
    for (int r = 1; r < 6; r++) expect_read(writable[r], 32'h0, OKAY);
    expect_read(HEAD_ADDRESS, 32'h0, OKAY);

    // Address bits [1:0] are ignored
    expect_read(ID_ADDRESS | 12'h3, ID_VALUE, OKAY);
    expect_write(SRC_LO_ADDRESS | 12'h2, 32'h1357_9BDF, 4'hF, OKAY);
    expect_read(SRC_LO_ADDRESS | 12'h1, 32'h1357_9BDF, OKAY);

    for (int r = 0; r < 6; r++) begin
      logic [31:0] held;
      held = 32'h5A3C_96E1 & width[r];
      expect_write(writable[r], 32'h5A3C_96E1, 4'hF, OKAY);
      expect_read(writable[r], held, OKAY);
      for (int strobes = 0; strobes < 15; strobes++) begin
        expect_write(writable[r], ~32'h5A3C_96E1, 4'(strobes), SLVERR);
        if (strobes % 5 == 0 || r == 0) expect_read(writable[r], held, OKAY);
      end
      expect_read(writable[r], held, OKAY);
      expect_write(writable[r], ~32'h5A3C_96E1, 4'hF, OKAY);
      expect_read(writable[r], ~32'h5A3C_96E1 & width[r], OKAY);
    end
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
  endtask

  // The staging registers keep a pushed descriptor
  task automatic expect_staged(input int j);
    expect_read(SRC_LO_ADDRESS, d_source[j][31:0], OKAY);
    expect_read(SRC_HI_ADDRESS, {24'h0, d_source[j][39:32]}, OKAY);
    expect_read(DST_LO_ADDRESS, d_destination[j][31:0], OKAY);
    expect_read(DST_HI_ADDRESS, {24'h0, d_destination[j][39:32]}, OKAY);
    expect_read(DESC_CTRL_ADDRESS, {d_tag[j], 7'h0, d_op[j][0], 3'b000, d_length[j][12:0]}, OKAY);
  endtask

  // Core reset of exactly one clk_core cycle, from the drive slot of clk_cfg. Without on_cfg_edge it falls
  // between two clk_cfg edges, so the bridge never samples it low.
  task automatic pulse_core_reset(input bit on_cfg_edge);
    if (on_cfg_edge) begin
      @(posedge clk_core);
      #(DRIVE_SKEW_NS);
    end
    rst_core_n = 0;
    core_reset_done = 1;
    push_retry = 0;
    staged_known = 0;
    memory.drop_flagged_pages();
    @(posedge clk_core);
    #(DRIVE_SKEW_NS);
    rst_core_n = 1;
    accesses_since_core_reset = 0;
    if (!on_cfg_edge) cfg_cycle();
  endtask

  // A read taken just before a one-cycle core reset is answered SLVERR with data 0
  task automatic read_cut_by_pulse(input bit on_cfg_edge);
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    bit answered;
    int waited;

    access_start = core_cycle;
    cfg_arvalid = 1;
    cfg_araddr = ID_ADDRESS;
    taken = 0;
    while (!taken) begin
      @(posedge clk_cfg);
      taken = cfg_arvalid && cfg_arready;
      #(DRIVE_SKEW_NS);
    end
    cfg_arvalid = 0;
    pulse_core_reset(on_cfg_edge);
    cfg_rready = 1;
    answered = 0;
    waited = 0;
    while (!answered) begin
      @(posedge clk_cfg);
      if (cfg_rvalid) begin
        answered = 1;
        data = cfg_rdata;
        response = cfg_rresp;
      end
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) fail("read cut by a one-cycle core reset was never answered");
    end
    cfg_rready = 0;
    accesses_since_cfg_reset++;
    if (response != SLVERR || data != 0)
      fail($sformatf("read cut by a one-cycle core reset (%s) answered 0x%08h response %0d, expected 0 and SLVERR",
                     on_cfg_edge ? "on a clk_cfg edge" : "between clk_cfg edges", data, response));
  endtask

  task automatic run_crafted();
    bit pushed;
    bit popped;

    start(1);
    register_walk();

    // Lost pages in flight, then a reset that no clk_cfg edge sees, at a point of their pages drawn from the seed
    push_flagged(1);
    repeat (cfg_random() % 1200) cfg_cycle();
    pulse_core_reset(0);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    check_core_reset_state();
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);

    // The crafted pages, with the staging registers read back after each push
    while (next_push < descriptor_count) begin
      int pushing;
      pushing = next_push;
      round(pushed, popped);
      if (pushed && d_flags[pushing][2]) expect_staged(pushing);
    end
    run_until_done();
    finish_run();
    check_twin_pages();
    $display("FIGURE crafted_compress_page_cycles %0d", longest_compress);
    $display("FIGURE crafted_expand_page_cycles %0d", longest_expand);

    // Reads cut by one-cycle core resets
    read_cut_by_pulse(1);
    check_core_reset_state();
    read_cut_by_pulse(0);
    check_core_reset_state();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cfg_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (cfg_random_state == 0) cfg_random_state = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    select_revision();
    case_path = {case_folder, "/", test};
    if (test == "") fail("no +test given");

    case (test)
      "backpressure": begin
        memory.configure(30, 1, seed);
        memory.shaken = 1;
        cfg_hold_limit = 10;
        cfg_gap_limit = 5;
      end
      "bus_errors": memory.configure(10, 1, seed);
      "reset_core", "reset_cfg": memory.configure(5, 1, seed);
      "crafted": begin
        memory.configure(20, 1, seed);
        memory.response_delay = 40;
      end
      default: memory.configure(0, 0, seed);
    endcase
    pages_lost_in_reset = test == "reset_core" || test == "crafted";
    if (test == "crafted") make_case();
    else load_case();
    if (test == "workload") check_reference_encoder();

    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        fail($sformatf("watchdog after %0d cycles; tags still missing:%s", WATCHDOG_CYCLES, missing_tags()));
      end
    join_none

    cfg_cycle();
    case (test)
      "workload": run_workload();
      "short_matches": run_short_matches();
      "queue_full": run_queue_full();
      "reset_cfg": run_reset_cfg();
      "reset_core": run_reset_core();
      "crafted": run_crafted();
      "lengths", "decode_errors", "bus_errors", "raw", "backpressure": run_plain();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (revision == "eco" && test == "workload") check_eco_workload();

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
