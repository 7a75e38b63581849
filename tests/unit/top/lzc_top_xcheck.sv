// Four-state reset check of lzc_top for Icarus: no control output unknown after reset

`timescale 1ns / 1ps

module lzc_top_xcheck;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  int   errors = 0;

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

  logic         noc_awvalid, noc_wvalid, noc_wlast, noc_bready, noc_arvalid, noc_rready;
  logic [3:0]   noc_awid, noc_arid;
  logic [39:0]  noc_awaddr, noc_araddr;
  logic [7:0]   noc_awlen, noc_arlen;
  logic [255:0] noc_wdata;
  logic [31:0]  noc_wstrb;
  logic         cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid;
  logic [1:0]   cfg_bresp, cfg_rresp;
  logic [31:0]  cfg_rdata;
  logic         irq;
  logic [3:0]   sts_lane_busy, sts_desc_level, sts_cmpl_level;
  logic [23:0]  scan_out;

  // Inputs idle, as the far side of each link is held in reset with us
  lzc_top u_dut (
    .clk_core (clk_core), .clk_cfg (clk_cfg), .rst_core_n (rst_core_n), .rst_cfg_n (rst_cfg_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (24'd0), .scan_out (scan_out),
    .noc_awvalid (noc_awvalid), .noc_awready (1'b0), .noc_awid (noc_awid),
    .noc_awaddr (noc_awaddr), .noc_awlen (noc_awlen),
    .noc_wvalid (noc_wvalid), .noc_wready (1'b0), .noc_wdata (noc_wdata),
    .noc_wstrb (noc_wstrb), .noc_wlast (noc_wlast),
    .noc_bvalid (1'b0), .noc_bready (noc_bready), .noc_bid (4'd0), .noc_bresp (2'd0),
    .noc_arvalid (noc_arvalid), .noc_arready (1'b0), .noc_arid (noc_arid),
    .noc_araddr (noc_araddr), .noc_arlen (noc_arlen),
    .noc_rvalid (1'b0), .noc_rready (noc_rready), .noc_rid (4'd0),
    .noc_rdata (256'd0), .noc_rresp (2'd0), .noc_rlast (1'b0),
    .cfg_awvalid (1'b0), .cfg_awready (cfg_awready), .cfg_awaddr (12'd0),
    .cfg_wvalid (1'b0), .cfg_wready (cfg_wready), .cfg_wdata (32'd0), .cfg_wstrb (4'd0),
    .cfg_bvalid (cfg_bvalid), .cfg_bready (1'b0), .cfg_bresp (cfg_bresp),
    .cfg_arvalid (1'b0), .cfg_arready (cfg_arready), .cfg_araddr (12'd0),
    .cfg_rvalid (cfg_rvalid), .cfg_rready (1'b0), .cfg_rdata (cfg_rdata), .cfg_rresp (cfg_rresp),
    .irq (irq), .sts_lane_busy (sts_lane_busy), .sts_desc_level (sts_desc_level),
    .sts_cmpl_level (sts_cmpl_level)
  );

  task automatic check(input string when);
    logic [63:0] control;
    control = {noc_awvalid, noc_wvalid, noc_bready, noc_arvalid, noc_rready,
               cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid,
               irq, sts_lane_busy, sts_desc_level, sts_cmpl_level, scan_out};
    if ($isunknown(control)) begin
      errors++;
      $display("FAIL %s: control outputs %b", when, control);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk_cfg);
    check("in reset");
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (20) @(negedge clk_cfg);
    check("after reset");
    if (!cfg_awready || !cfg_arready || !noc_rready || !noc_bready) begin
      errors++;
      $display("FAIL ready outputs did not rise after reset");
    end
    if (errors == 0) begin
      $display("PASS lzc_top four-state reset check");
    end else begin
      $display("FAIL lzc_top four-state reset check");
    end
    $finish;
  end

endmodule
