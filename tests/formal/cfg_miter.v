// Original and mutated slices side by side, clk_cfg rising with every other rising edge of clk_core

module lzc_cfg_miter (
  input         rst_core_n,
  input         rst_cfg_n,
  input         scan_en,
  input         cfg_awvalid,
  input  [11:2] cfg_awaddr,
  input         cfg_wvalid,
  input  [31:0] cfg_wdata,
  input  [3:0]  cfg_wstrb,
  input         cfg_bready,
  input         cfg_arvalid,
  input  [11:2] cfg_araddr,
  input         cfg_rready,
  input         desc_pop,
  input         cmpl_push,
  input  [2:0]  cmpl_status,
  input  [12:0] cmpl_length,
  input  [7:0]  cmpl_tag,
  input  [3:0]  lane_busy
);

  // clocks
  reg [1:0] phase = 2'd0;

  always @($global_clock) phase <= phase + 2'd1;

  wire clk_core = phase[0];
  wire clk_cfg = phase[0] ^ phase[1];

  wire [143:0] original;
  wire [143:0] mutated;

  lzc_cfg_slice u_original (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n), .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid), .cfg_awready(original[0]), .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid), .cfg_wready(original[1]), .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(original[2]), .cfg_bready(cfg_bready), .cfg_bresp(original[4:3]),
    .cfg_arvalid(cfg_arvalid), .cfg_arready(original[5]), .cfg_araddr(cfg_araddr),
    .cfg_rvalid(original[6]), .cfg_rready(cfg_rready), .cfg_rdata(original[38:7]), .cfg_rresp(original[40:39]),
    .desc_valid(original[41]), .desc_error(original[42]), .desc_source(original[77:43]),
    .desc_destination(original[112:78]), .desc_length(original[125:113]), .desc_expand(original[126]),
    .desc_tag(original[134:127]), .desc_pop(desc_pop),
    .cmpl_push(cmpl_push), .cmpl_status(cmpl_status), .cmpl_length(cmpl_length), .cmpl_tag(cmpl_tag),
    .lane_busy(lane_busy), .desc_level(original[138:135]), .cmpl_level(original[142:139]), .irq(original[143])
  );

  lzc_cfg_slice_mutant u_mutated (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n), .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid), .cfg_awready(mutated[0]), .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid), .cfg_wready(mutated[1]), .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(mutated[2]), .cfg_bready(cfg_bready), .cfg_bresp(mutated[4:3]),
    .cfg_arvalid(cfg_arvalid), .cfg_arready(mutated[5]), .cfg_araddr(cfg_araddr),
    .cfg_rvalid(mutated[6]), .cfg_rready(cfg_rready), .cfg_rdata(mutated[38:7]), .cfg_rresp(mutated[40:39]),
    .desc_valid(mutated[41]), .desc_error(mutated[42]), .desc_source(mutated[77:43]),
    .desc_destination(mutated[112:78]), .desc_length(mutated[125:113]), .desc_expand(mutated[126]),
    .desc_tag(mutated[134:127]), .desc_pop(desc_pop),
    .cmpl_push(cmpl_push), .cmpl_status(cmpl_status), .cmpl_length(cmpl_length), .cmpl_tag(cmpl_tag),
    .lane_busy(lane_busy), .desc_level(mutated[138:135]), .cmpl_level(mutated[142:139]), .irq(mutated[143])
  );


  always @* assert (original == mutated);

endmodule
