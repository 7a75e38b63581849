// Burzil-LZC top level: cfg bridge, queues, NoC engines, staging macros and four lanes

module lzc_top (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  output logic         noc_awvalid,
  input  logic         noc_awready,
  output logic [3:0]   noc_awid,
  output logic [39:0]  noc_awaddr,
  output logic [7:0]   noc_awlen,
  output logic         noc_wvalid,
  input  logic         noc_wready,
  output logic [255:0] noc_wdata,
  output logic [31:0]  noc_wstrb,
  output logic         noc_wlast,
  input  logic         noc_bvalid,
  output logic         noc_bready,
  input  logic [3:0]   noc_bid,
  input  logic [1:0]   noc_bresp,
  output logic         noc_arvalid,
  input  logic         noc_arready,
  output logic [3:0]   noc_arid,
  output logic [39:0]  noc_araddr,
  output logic [7:0]   noc_arlen,
  input  logic         noc_rvalid,
  output logic         noc_rready,
  input  logic [3:0]   noc_rid,
  input  logic [255:0] noc_rdata,
  input  logic [1:0]   noc_rresp,
  input  logic         noc_rlast,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  output logic         irq,
  output logic [3:0]   sts_lane_busy,
  output logic [3:0]   sts_desc_level,
  output logic [3:0]   sts_cmpl_level
);

  // Inputs with no use in this design
  // One page is stored at a time, so the B ID carries nothing, and R beats are
  // counted per ID, so rlast and the upper ID bits carry nothing either. Only
  // bit 1 of a response is looked at (SLVERR, DECERR), and register accesses
  // are whole words. The top's own scan chains are stitched by the flow.
  logic unused_inputs;

  assign unused_inputs = ^{noc_bid, noc_rid[3:2], noc_rlast, noc_rresp[0], noc_bresp[0],
                           cfg_awaddr[1:0], cfg_araddr[1:0], scan_in[23:16]};

  // core reset
  // rst_core_n arrives late in the cycle (it is the NoC link's reset), so the
  // top's own logic takes it a cycle later from one flop. The NoC handshake
  // flops and the cfg bridge also see the port itself, so no port handshakes
  // in the first cycle of a reset or while the logic behind it is still in it.
  logic core_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  // cfg bridge and register file
  logic        bridge_up;
  logic        req;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        core_up;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  lzc_cfg_bridge u_cfg_bridge (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .rst_core_n     (rst_core_n),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr[11:2]),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr[11:2]),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .bridge_up      (bridge_up),
    .req            (req),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .core_up        (core_up),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata)
  );

  logic        desc_valid;
  logic        desc_error;
  logic [34:0] desc_source;
  logic [34:0] desc_destination;
  logic [12:0] desc_length;
  logic        desc_expand;
  logic [7:0]  desc_tag;
  logic        desc_pop;
  logic        cmpl_push;
  logic [2:0]  cmpl_status;
  logic [12:0] cmpl_length;
  logic [7:0]  cmpl_tag;

  lzc_regfile u_regfile (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .port_rst_n       (rst_core_n),
    .scan_en          (scan_en),
    .bridge_up        (bridge_up),
    .req              (req),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .core_up          (core_up),
    .ack              (ack),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .desc_valid       (desc_valid),
    .desc_error       (desc_error),
    .desc_source      (desc_source),
    .desc_destination (desc_destination),
    .desc_length      (desc_length),
    .desc_expand      (desc_expand),
    .desc_tag         (desc_tag),
    .desc_pop         (desc_pop),
    .cmpl_push        (cmpl_push),
    .cmpl_status      (cmpl_status),
    .cmpl_length      (cmpl_length),
    .cmpl_tag         (cmpl_tag),
    .lane_busy        (sts_lane_busy),
    .desc_level       (sts_desc_level),
    .cmpl_level       (sts_cmpl_level),
    .irq              (irq)
  );

  // Dispatcher
  logic [3:0]        read_start;
  logic [34:0]       read_address;
  logic [7:0]        read_beats;
  logic [3:0]        read_done;
  logic [3:0]        read_error;
  logic [3:0]        gin_start;
  logic [9:0]        gin_words;
  logic [7:0]        gin_beats;
  logic [3:0]        gout_start;
  logic [3:0]        gout_done;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][21:0]  cmd_data;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][23:0]  rsp_data;
  logic              job_start;
  logic [1:0]        job_lane;
  logic              job_input;
  logic [34:0]       job_address;
  logic [7:0]        job_beats;
  logic [4:0]        job_tail;
  logic              job_done;
  logic              job_error;

  lzc_dispatcher u_dispatcher (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .desc_valid       (desc_valid),
    .desc_error       (desc_error),
    .desc_source      (desc_source),
    .desc_destination (desc_destination),
    .desc_length      (desc_length),
    .desc_expand      (desc_expand),
    .desc_tag         (desc_tag),
    .desc_pop         (desc_pop),
    .cmpl_push        (cmpl_push),
    .cmpl_status      (cmpl_status),
    .cmpl_length      (cmpl_length),
    .cmpl_tag         (cmpl_tag),
    .cmpl_full        (sts_cmpl_level[3]),
    .read_start       (read_start),
    .read_address     (read_address),
    .read_beats       (read_beats),
    .read_done        (read_done),
    .read_error       (read_error),
    .gin_start        (gin_start),
    .gin_words        (gin_words),
    .gin_beats        (gin_beats),
    .gout_start       (gout_start),
    .gout_done        (gout_done),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .job_start        (job_start),
    .job_lane         (job_lane),
    .job_input        (job_input),
    .job_address      (job_address),
    .job_beats        (job_beats),
    .job_tail         (job_tail),
    .job_done         (job_done),
    .job_error        (job_error)
  );

  // NoC engines
  logic               rwrite_request;
  logic [1:0]         rwrite_lane;
  logic [6:0]         rwrite_address;
  logic [255:0]       rwrite_data;
  logic               rwrite_grant;
  logic               wread_request;
  logic [1:0]         wread_lane;
  logic               wread_input;
  logic [6:0]         wread_address;
  logic               wread_grant;
  logic [1:0][255:0]  in_read_data;
  logic [1:0][255:0]  out_read_data;

  lzc_noc_read u_noc_read (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .port_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .start          (read_start),
    .start_address  (read_address),
    .start_beats    (read_beats),
    .done           (read_done),
    .error          (read_error),
    .noc_arvalid    (noc_arvalid),
    .noc_arready    (noc_arready),
    .noc_arid       (noc_arid),
    .noc_araddr     (noc_araddr),
    .noc_arlen      (noc_arlen),
    .noc_rvalid     (noc_rvalid),
    .noc_rready     (noc_rready),
    .noc_rid        (noc_rid[1:0]),
    .noc_rdata      (noc_rdata),
    .noc_rresp_error (noc_rresp[1]),
    .rwrite_request (rwrite_request),
    .rwrite_lane    (rwrite_lane),
    .rwrite_address (rwrite_address),
    .rwrite_data    (rwrite_data),
    .rwrite_grant   (rwrite_grant)
  );

  lzc_noc_write u_noc_write (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .port_rst_n     (rst_core_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_lane      (job_lane),
    .job_input     (job_input),
    .job_address   (job_address),
    .job_beats     (job_beats),
    .job_tail      (job_tail),
    .job_done      (job_done),
    .job_error     (job_error),
    .noc_awvalid   (noc_awvalid),
    .noc_awready   (noc_awready),
    .noc_awid      (noc_awid),
    .noc_awaddr    (noc_awaddr),
    .noc_awlen     (noc_awlen),
    .noc_wvalid    (noc_wvalid),
    .noc_wready    (noc_wready),
    .noc_wdata     (noc_wdata),
    .noc_wstrb     (noc_wstrb),
    .noc_wlast     (noc_wlast),
    .noc_bvalid    (noc_bvalid),
    .noc_bready    (noc_bready),
    .noc_bresp_error (noc_bresp[1]),
    .wread_request (wread_request),
    .wread_lane    (wread_lane),
    .wread_input   (wread_input),
    .wread_address (wread_address),
    .wread_grant   (wread_grant),
    .in_read_data  (in_read_data),
    .out_read_data (out_read_data)
  );

  // Staging macros and their arbitration
  logic [3:0]        gin_request;
  logic [3:0][6:0]   gin_address;
  logic [3:0]        gin_grant;
  logic [3:0]        gout_request;
  logic [3:0][6:0]   gout_address;
  logic [3:0]        gout_grant;
  logic [3:0][255:0] gout_data;
  logic [1:0]        in_enable;
  logic [1:0]        in_write_enable;
  logic [1:0][7:0]   in_address;
  logic [255:0]      in_write_data;
  logic [1:0]        out_enable;
  logic [1:0]        out_write_enable;
  logic [1:0][7:0]   out_address;
  logic [1:0][255:0] out_write_data;

  lzc_staging_ctrl u_staging_ctrl (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .gin_request      (gin_request),
    .gin_address      (gin_address),
    .gin_grant        (gin_grant),
    .gout_request     (gout_request),
    .gout_address     (gout_address),
    .gout_grant       (gout_grant),
    .gout_data        (gout_data),
    .rwrite_request   (rwrite_request),
    .rwrite_lane      (rwrite_lane),
    .rwrite_address   (rwrite_address),
    .rwrite_data      (rwrite_data),
    .rwrite_grant     (rwrite_grant),
    .wread_request    (wread_request),
    .wread_lane       (wread_lane),
    .wread_input      (wread_input),
    .wread_address    (wread_address),
    .wread_grant      (wread_grant),
    .in_enable        (in_enable),
    .in_write_enable  (in_write_enable),
    .in_address       (in_address),
    .in_write_data    (in_write_data),
    .out_enable       (out_enable),
    .out_write_enable (out_write_enable),
    .out_address      (out_address),
    .out_write_data   (out_write_data)
  );

  lzc_sram256x256 u_stage_in0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (in_enable[0]),
    .write_enable (in_write_enable[0]),
    .address      (in_address[0]),
    .write_data   (in_write_data),
    .read_data    (in_read_data[0])
  );

  lzc_sram256x256 u_stage_in1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (in_enable[1]),
    .write_enable (in_write_enable[1]),
    .address      (in_address[1]),
    .write_data   (in_write_data),
    .read_data    (in_read_data[1])
  );

  lzc_sram256x256 u_stage_out0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (out_enable[0]),
    .write_enable (out_write_enable[0]),
    .address      (out_address[0]),
    .write_data   (out_write_data[0]),
    .read_data    (out_read_data[0])
  );

  lzc_sram256x256 u_stage_out1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (out_enable[1]),
    .write_enable (out_write_enable[1]),
    .address      (out_address[1]),
    .write_data   (out_write_data[1]),
    .read_data    (out_read_data[1])
  );

  // Per-lane paths: gearboxes, spine stage and port registers
  logic [3:0]        src_valid;
  logic [3:0]        src_ready;
  logic [3:0][63:0]  src_data;
  logic [3:0]        dst_valid;
  logic [3:0]        dst_ready;
  logic [3:0][64:0]  dst_data;

  logic [3:0]        port_cmd_valid;
  logic [3:0]        port_cmd_ready;
  logic [3:0][21:0]  port_cmd_data;
  logic [3:0]        port_src_valid;
  logic [3:0]        port_src_ready;
  logic [3:0][63:0]  port_src_data;
  logic [3:0]        port_dst_valid;
  logic [3:0]        port_dst_ready;
  logic [3:0][64:0]  port_dst_data;
  logic [3:0]        port_rsp_valid;
  logic [3:0]        port_rsp_ready;
  logic [3:0][23:0]  port_rsp_data;

  logic [3:0]        lane_cmd_valid;
  logic [3:0]        lane_cmd_ready;
  logic [3:0]        lane_cmd_mode;
  logic [3:0][12:0]  lane_cmd_length;
  logic [3:0][7:0]   lane_cmd_tag;
  logic [3:0]        lane_src_valid;
  logic [3:0]        lane_src_ready;
  logic [3:0][63:0]  lane_src_data;
  logic [3:0]        lane_dst_valid;
  logic [3:0]        lane_dst_ready;
  logic [3:0][63:0]  lane_dst_data;
  logic [3:0]        lane_dst_last;
  logic [3:0]        lane_rsp_valid;
  logic [3:0]        lane_rsp_ready;
  logic [3:0][2:0]   lane_rsp_status;
  logic [3:0][12:0]  lane_rsp_length;
  logic [3:0][7:0]   lane_rsp_tag;

  for (genvar i = 0; i < 4; i++) begin : g_path
    lzc_gearbox_in u_gearbox_in (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .start        (gin_start[i]),
      .start_words  (gin_words),
      .start_beats  (gin_beats),
      .read_request (gin_request[i]),
      .read_address (gin_address[i]),
      .read_grant   (gin_grant[i]),
      .read_data    (in_read_data[i % 2]),
      .out_valid    (src_valid[i]),
      .out_ready    (src_ready[i]),
      .out_data     (src_data[i])
    );

    lzc_gearbox_out u_gearbox_out (
      .clk           (clk_core),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .start         (gout_start[i]),
      .done          (gout_done[i]),
      .in_valid      (dst_valid[i]),
      .in_ready      (dst_ready[i]),
      .in_data       (dst_data[i][63:0]),
      .in_last       (dst_data[i][64]),
      .write_request (gout_request[i]),
      .write_address (gout_address[i]),
      .write_grant   (gout_grant[i]),
      .write_data    (gout_data[i])
    );

    lzc_spine_stage u_spine_stage (
      .clk           (clk_core),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .cmd_in_valid  (cmd_valid[i]),
      .cmd_in_ready  (cmd_ready[i]),
      .cmd_in_data   (cmd_data[i]),
      .cmd_out_valid (port_cmd_valid[i]),
      .cmd_out_ready (port_cmd_ready[i]),
      .cmd_out_data  (port_cmd_data[i]),
      .src_in_valid  (src_valid[i]),
      .src_in_ready  (src_ready[i]),
      .src_in_data   (src_data[i]),
      .src_out_valid (port_src_valid[i]),
      .src_out_ready (port_src_ready[i]),
      .src_out_data  (port_src_data[i]),
      .dst_in_valid  (port_dst_valid[i]),
      .dst_in_ready  (port_dst_ready[i]),
      .dst_in_data   (port_dst_data[i]),
      .dst_out_valid (dst_valid[i]),
      .dst_out_ready (dst_ready[i]),
      .dst_out_data  (dst_data[i]),
      .rsp_in_valid  (port_rsp_valid[i]),
      .rsp_in_ready  (port_rsp_ready[i]),
      .rsp_in_data   (port_rsp_data[i]),
      .rsp_out_valid (rsp_valid[i]),
      .rsp_out_ready (rsp_ready[i]),
      .rsp_out_data  (rsp_data[i])
    );

    lzc_lane_port u_lane_port (
      .clk             (clk_core),
      .rst_n           (core_reset_n),
    .port_rst_n       (rst_core_n),
      .scan_en         (scan_en),
      .cmd_in_valid    (port_cmd_valid[i]),
      .cmd_in_ready    (port_cmd_ready[i]),
      .cmd_in_data     (port_cmd_data[i]),
      .src_in_valid    (port_src_valid[i]),
      .src_in_ready    (port_src_ready[i]),
      .src_in_data     (port_src_data[i]),
      .dst_out_valid   (port_dst_valid[i]),
      .dst_out_ready   (port_dst_ready[i]),
      .dst_out_data    (port_dst_data[i]),
      .rsp_out_valid   (port_rsp_valid[i]),
      .rsp_out_ready   (port_rsp_ready[i]),
      .rsp_out_data    (port_rsp_data[i]),
      .lane_cmd_valid  (lane_cmd_valid[i]),
      .lane_cmd_ready  (lane_cmd_ready[i]),
      .lane_cmd_mode   (lane_cmd_mode[i]),
      .lane_cmd_length (lane_cmd_length[i]),
      .lane_cmd_tag    (lane_cmd_tag[i]),
      .lane_src_valid  (lane_src_valid[i]),
      .lane_src_ready  (lane_src_ready[i]),
      .lane_src_data   (lane_src_data[i]),
      .lane_dst_valid  (lane_dst_valid[i]),
      .lane_dst_ready  (lane_dst_ready[i]),
      .lane_dst_data   (lane_dst_data[i]),
      .lane_dst_last   (lane_dst_last[i]),
      .lane_rsp_valid  (lane_rsp_valid[i]),
      .lane_rsp_ready  (lane_rsp_ready[i]),
      .lane_rsp_status (lane_rsp_status[i]),
      .lane_rsp_length (lane_rsp_length[i]),
      .lane_rsp_tag    (lane_rsp_tag[i]),
      .busy            (sts_lane_busy[i])
    );
  end

  // Lanes

  lzc_lane u_lane0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cmd_valid  (lane_cmd_valid[0]),
    .cmd_ready  (lane_cmd_ready[0]),
    .cmd_mode   (lane_cmd_mode[0]),
    .cmd_length (lane_cmd_length[0]),
    .cmd_tag    (lane_cmd_tag[0]),
    .src_valid  (lane_src_valid[0]),
    .src_ready  (lane_src_ready[0]),
    .src_data   (lane_src_data[0]),
    .dst_valid  (lane_dst_valid[0]),
    .dst_ready  (lane_dst_ready[0]),
    .dst_data   (lane_dst_data[0]),
    .dst_last   (lane_dst_last[0]),
    .rsp_valid  (lane_rsp_valid[0]),
    .rsp_ready  (lane_rsp_ready[0]),
    .rsp_status (lane_rsp_status[0]),
    .rsp_length (lane_rsp_length[0]),
    .rsp_tag    (lane_rsp_tag[0])
  );

  lzc_lane u_lane1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cmd_valid  (lane_cmd_valid[1]),
    .cmd_ready  (lane_cmd_ready[1]),
    .cmd_mode   (lane_cmd_mode[1]),
    .cmd_length (lane_cmd_length[1]),
    .cmd_tag    (lane_cmd_tag[1]),
    .src_valid  (lane_src_valid[1]),
    .src_ready  (lane_src_ready[1]),
    .src_data   (lane_src_data[1]),
    .dst_valid  (lane_dst_valid[1]),
    .dst_ready  (lane_dst_ready[1]),
    .dst_data   (lane_dst_data[1]),
    .dst_last   (lane_dst_last[1]),
    .rsp_valid  (lane_rsp_valid[1]),
    .rsp_ready  (lane_rsp_ready[1]),
    .rsp_status (lane_rsp_status[1]),
    .rsp_length (lane_rsp_length[1]),
    .rsp_tag    (lane_rsp_tag[1])
  );

  lzc_lane u_lane2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cmd_valid  (lane_cmd_valid[2]),
    .cmd_ready  (lane_cmd_ready[2]),
    .cmd_mode   (lane_cmd_mode[2]),
    .cmd_length (lane_cmd_length[2]),
    .cmd_tag    (lane_cmd_tag[2]),
    .src_valid  (lane_src_valid[2]),
    .src_ready  (lane_src_ready[2]),
    .src_data   (lane_src_data[2]),
    .dst_valid  (lane_dst_valid[2]),
    .dst_ready  (lane_dst_ready[2]),
    .dst_data   (lane_dst_data[2]),
    .dst_last   (lane_dst_last[2]),
    .rsp_valid  (lane_rsp_valid[2]),
    .rsp_ready  (lane_rsp_ready[2]),
    .rsp_status (lane_rsp_status[2]),
    .rsp_length (lane_rsp_length[2]),
    .rsp_tag    (lane_rsp_tag[2])
  );

  lzc_lane u_lane3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cmd_valid  (lane_cmd_valid[3]),
    .cmd_ready  (lane_cmd_ready[3]),
    .cmd_mode   (lane_cmd_mode[3]),
    .cmd_length (lane_cmd_length[3]),
    .cmd_tag    (lane_cmd_tag[3]),
    .src_valid  (lane_src_valid[3]),
    .src_ready  (lane_src_ready[3]),
    .src_data   (lane_src_data[3]),
    .dst_valid  (lane_dst_valid[3]),
    .dst_ready  (lane_dst_ready[3]),
    .dst_data   (lane_dst_data[3]),
    .dst_last   (lane_dst_last[3]),
    .rsp_valid  (lane_rsp_valid[3]),
    .rsp_ready  (lane_rsp_ready[3]),
    .rsp_status (lane_rsp_status[3]),
    .rsp_length (lane_rsp_length[3]),
    .rsp_tag    (lane_rsp_tag[3])
  );

  assign scan_out[23:16] = 8'd0;

endmodule
