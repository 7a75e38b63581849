// One register slice on each of the four paths of a lane in the spine

module lzc_spine_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_in_valid,
  output logic        cmd_in_ready,
  input  logic [21:0] cmd_in_data,
  output logic        cmd_out_valid,
  input  logic        cmd_out_ready,
  output logic [21:0] cmd_out_data,

  input  logic        src_in_valid,
  output logic        src_in_ready,
  input  logic [63:0] src_in_data,
  output logic        src_out_valid,
  input  logic        src_out_ready,
  output logic [63:0] src_out_data,

  input  logic        dst_in_valid,
  output logic        dst_in_ready,
  input  logic [64:0] dst_in_data,
  output logic        dst_out_valid,
  input  logic        dst_out_ready,
  output logic [64:0] dst_out_data,

  input  logic        rsp_in_valid,
  output logic        rsp_in_ready,
  input  logic [23:0] rsp_in_data,
  output logic        rsp_out_valid,
  input  logic        rsp_out_ready,
  output logic [23:0] rsp_out_data
);

  lzc_skid_buffer #(.WIDTH(22), .DEPTH(1)) u_cmd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cmd_in_valid),
    .in_ready  (cmd_in_ready),
    .in_data   (cmd_in_data),
    .out_valid (cmd_out_valid),
    .out_ready (cmd_out_ready),
    .out_data  (cmd_out_data)
  );

  lzc_skid_buffer #(.WIDTH(64), .DEPTH(2)) u_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (src_in_valid),
    .in_ready  (src_in_ready),
    .in_data   (src_in_data),
    .out_valid (src_out_valid),
    .out_ready (src_out_ready),
    .out_data  (src_out_data)
  );

  lzc_skid_buffer #(.WIDTH(65), .DEPTH(2)) u_dst (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (dst_in_valid),
    .in_ready  (dst_in_ready),
    .in_data   (dst_in_data),
    .out_valid (dst_out_valid),
    .out_ready (dst_out_ready),
    .out_data  (dst_out_data)
  );

  lzc_skid_buffer #(.WIDTH(24), .DEPTH(1)) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_in_valid),
    .in_ready  (rsp_in_ready),
    .in_data   (rsp_in_data),
    .out_valid (rsp_out_valid),
    .out_ready (rsp_out_ready),
    .out_data  (rsp_out_data)
  );

endmodule
