// cfg bridge and register file of lzc_top, wired as in the top, with the rest of the top's signals as ports

module lzc_cfg_slice (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:2]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:2]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  output logic         desc_valid,
  output logic         desc_error,
  output logic [34:0]  desc_source,
  output logic [34:0]  desc_destination,
  output logic [12:0]  desc_length,
  output logic         desc_expand,
  output logic [7:0]   desc_tag,
  input  logic         desc_pop,
  input  logic         cmpl_push,
  input  logic [2:0]   cmpl_status,
  input  logic [12:0]  cmpl_length,
  input  logic [7:0]   cmpl_tag,
  input  logic [3:0]   lane_busy,
  output logic [3:0]   desc_level,
  output logic [3:0]   cmpl_level,
  output logic         irq
);

  logic        core_reset_n;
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

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  lzc_cfg_bridge u_cfg_bridge (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .rst_core_n   (rst_core_n),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (cfg_araddr),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (cfg_rready),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .bridge_up    (bridge_up),
    .req          (req),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .core_up      (core_up),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata)
  );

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
    .lane_busy        (lane_busy),
    .desc_level       (desc_level),
    .cmpl_level       (cmpl_level),
    .irq              (irq)
  );

endmodule
