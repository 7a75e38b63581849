`timescale 1ns/1ps
// Four-state reset check of lzc_top for Icarus Verilog
module lzc_xcheck_tb;

  localparam int RESET_CYCLES = 12;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int RESPONSE_CYCLE_LIMIT = 64;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  // Idle inputs
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [23:0]  scan_in = 0;
  logic         noc_awready = 1;
  logic         noc_wready = 1;
  logic         noc_bvalid = 0;
  logic [3:0]   noc_bid = 0;
  logic [1:0]   noc_bresp = 0;
  logic         noc_arready = 1;
  logic         noc_rvalid = 0;
  logic [3:0]   noc_rid = 0;
  logic [255:0] noc_rdata = 0;
  logic [1:0]   noc_rresp = 0;
  logic         noc_rlast = 0;
  logic         cfg_awvalid = 0;
  logic [11:0]  cfg_awaddr = 0;
  logic         cfg_wvalid = 0;
  logic [31:0]  cfg_wdata = 0;
  logic [3:0]   cfg_wstrb = 0;
  logic         cfg_bready = 1;
  logic         cfg_arvalid = 0;
  logic [11:0]  cfg_araddr = 0;
  logic         cfg_rready = 1;

  // Outputs
  logic [23:0]  scan_out;
  logic         noc_awvalid;
  logic [3:0]   noc_awid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic         noc_wvalid;
  logic [255:0] noc_wdata;
  logic [31:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bready;
  logic         noc_arvalid;
  logic [3:0]   noc_arid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_rready;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         irq;
  logic [3:0]   sts_lane_busy;
  logic [3:0]   sts_desc_level;
  logic [3:0]   sts_cmpl_level;

  lzc_top dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .noc_awvalid    (noc_awvalid),
    .noc_awready    (noc_awready),
    .noc_awid       (noc_awid),
    .noc_awaddr     (noc_awaddr),
    .noc_awlen      (noc_awlen),
    .noc_wvalid     (noc_wvalid),
    .noc_wready     (noc_wready),
    .noc_wdata      (noc_wdata),
    .noc_wstrb      (noc_wstrb),
    .noc_wlast      (noc_wlast),
    .noc_bvalid     (noc_bvalid),
    .noc_bready     (noc_bready),
    .noc_bid        (noc_bid),
    .noc_bresp      (noc_bresp),
    .noc_arvalid    (noc_arvalid),
    .noc_arready    (noc_arready),
    .noc_arid       (noc_arid),
    .noc_araddr     (noc_araddr),
    .noc_arlen      (noc_arlen),
    .noc_rvalid     (noc_rvalid),
    .noc_rready     (noc_rready),
    .noc_rid        (noc_rid),
    .noc_rdata      (noc_rdata),
    .noc_rresp      (noc_rresp),
    .noc_rlast      (noc_rlast),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .irq            (irq),
    .sts_lane_busy  (sts_lane_busy),
    .sts_desc_level (sts_desc_level),
    .sts_cmpl_level (sts_cmpl_level)
  );

  // Clocks: clk_cfg is clk_core divided by two, rising with every other clk_core edge
  initial begin
    forever begin
      #0.454;
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #0.455;
      clk_core = 0;
    end
  end

  // Progress counters
  int core_edges = 0;
  int checked_edges = 0;
  int reads_checked = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;

  // The first failure ends the run
  task automatic fail(input string message);
    string phase;

    phase = "held";
    if (rst_core_n === 1'b1) phase = "released";
    $display("XCHECK FAIL %s at %t (clk_core edge %0d, reset %s)", message, $realtime, core_edges, phase);
    $finish;
  endtask

  task automatic check_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) fail($sformatf("%s is %b", name, value));
  endtask

  // Control outputs, and the lane partition ports inside the top
  task automatic check_outputs();
    check_known("noc_awvalid", noc_awvalid);
    check_known("noc_wvalid", noc_wvalid);
    check_known("noc_wlast", noc_wlast);
    check_known("noc_bready", noc_bready);
    check_known("noc_arvalid", noc_arvalid);
    check_known("noc_rready", noc_rready);
    check_known("cfg_awready", cfg_awready);
    check_known("cfg_wready", cfg_wready);
    check_known("cfg_bvalid", cfg_bvalid);
    check_known("cfg_arready", cfg_arready);
    check_known("cfg_rvalid", cfg_rvalid);
    check_known("irq", irq);
    check_known("sts_lane_busy", sts_lane_busy);
    check_known("sts_desc_level", sts_desc_level);
    check_known("sts_cmpl_level", sts_cmpl_level);

    check_known("lane cmd_valid", dut.lane_cmd_valid);
    check_known("lane cmd_ready", dut.lane_cmd_ready);
    check_known("lane src_valid", dut.lane_src_valid);
    check_known("lane src_ready", dut.lane_src_ready);
    check_known("lane dst_valid", dut.lane_dst_valid);
    check_known("lane dst_ready", dut.lane_dst_ready);
    check_known("lane dst_last", dut.lane_dst_last);
    check_known("lane rsp_valid", dut.lane_rsp_valid);
    check_known("lane rsp_ready", dut.lane_rsp_ready);
  endtask

  // Every flop is written at a rising edge, so the falling edge sees what the last rising edge left
  always @(negedge clk_core) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      check_outputs();
      checked_edges++;
    end
  end

  // One register read. Inputs change on falling clk_core edges, which are never clk_cfg edges.
  task automatic cfg_read(input logic [11:0] address, input logic [31:0] expected_data,
                          input logic [1:0] expected_resp);
    int waited;

    @(negedge clk_core);
    cfg_arvalid = 1;
    cfg_araddr = address;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_arready !== 1'b1 && waited < RESPONSE_CYCLE_LIMIT);
    if (cfg_arready !== 1'b1) begin
      fail($sformatf("read of 0x%03h not accepted in %0d clk_cfg cycles", address, RESPONSE_CYCLE_LIMIT));
      return;
    end

    @(negedge clk_core);
    cfg_arvalid = 0;
    cfg_araddr = 0;
    waited = 0;
    while (cfg_rvalid !== 1'b1 && waited < RESPONSE_CYCLE_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_rvalid !== 1'b1) begin
      fail($sformatf("read of 0x%03h not answered in %0d clk_cfg cycles", address, RESPONSE_CYCLE_LIMIT));
      return;
    end

    // cfg_rready is held high, so the beat is taken at the next clk_cfg edge. Icarus 13 reports
    // a concatenation as unknown even when every bit is known, so the fields are checked apart.
    if ($isunknown(cfg_rdata) || $isunknown(cfg_rresp)) begin
      fail($sformatf("read of 0x%03h answered rdata %h rresp %b", address, cfg_rdata, cfg_rresp));
    end else if (cfg_rdata !== expected_data || cfg_rresp !== expected_resp) begin
      fail($sformatf("read of 0x%03h answered %h/%b, expected %h/%b", address, cfg_rdata, cfg_rresp,
                     expected_data, expected_resp));
    end
    reads_checked++;
    @(posedge clk_cfg);
  endtask

  // Reset, idle period and reads
  initial begin
    $timeformat(-12, 0, " ps", 0);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Reset values, plus a write-only and an unmapped address
    cfg_read(12'h000, 32'h4C5A_4301, OKAY);
    cfg_read(12'h004, 32'h0, OKAY);
    cfg_read(12'h008, 32'h0, OKAY);
    cfg_read(12'h020, 32'h0, OKAY);
    cfg_read(12'h030, 32'h0, OKAY);
    cfg_read(12'h024, 32'h0, SLVERR);
    cfg_read(12'h0FC, 32'h0, SLVERR);

    repeat (20) @(posedge clk_core);
    @(negedge clk_core);

    if (checked_edges < RESET_CYCLES + IDLE_CYCLES - FIRST_CHECKED_EDGE) begin
      fail($sformatf("only %0d clk_core edges checked", checked_edges));
    end
    $display("XCHECK PASS %0d clk_core edges checked from edge %0d, reset released after edge %0d, %0d register reads",
             checked_edges, FIRST_CHECKED_EDGE, RESET_CYCLES, reads_checked);
    $finish;
  end

endmodule
