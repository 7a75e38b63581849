// Port registers of the top next to one lane, and that lane's busy flag

module lzc_lane_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // spine side
  input  logic        cmd_in_valid,
  output logic        cmd_in_ready,
  input  logic [21:0] cmd_in_data,
  input  logic        src_in_valid,
  output logic        src_in_ready,
  input  logic [63:0] src_in_data,
  output logic        dst_out_valid,
  input  logic        dst_out_ready,
  output logic [64:0] dst_out_data,
  output logic        rsp_out_valid,
  input  logic        rsp_out_ready,
  output logic [23:0] rsp_out_data,

  // lane side
  output logic        lane_cmd_valid,
  input  logic        lane_cmd_ready,
  output logic        lane_cmd_mode,
  output logic [12:0] lane_cmd_length,
  output logic [7:0]  lane_cmd_tag,
  output logic        lane_src_valid,
  input  logic        lane_src_ready,
  output logic [63:0] lane_src_data,
  input  logic        lane_dst_valid,
  output logic        lane_dst_ready,
  input  logic [63:0] lane_dst_data,
  input  logic        lane_dst_last,
  input  logic        lane_rsp_valid,
  output logic        lane_rsp_ready,
  input  logic [2:0]  lane_rsp_status,
  input  logic [12:0] lane_rsp_length,
  input  logic [7:0]  lane_rsp_tag,

  output logic        busy
);

  lzc_skid_buffer #(.WIDTH(22), .DEPTH(1)) u_cmd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cmd_in_valid),
    .in_ready  (cmd_in_ready),
    .in_data   (cmd_in_data),
    .out_valid (lane_cmd_valid),
    .out_ready (lane_cmd_ready),
    .out_data  ({lane_cmd_tag, lane_cmd_length, lane_cmd_mode})
  );

  lzc_skid_buffer #(.WIDTH(64), .DEPTH(2)) u_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (src_in_valid),
    .in_ready  (src_in_ready),
    .in_data   (src_in_data),
    .out_valid (lane_src_valid),
    .out_ready (lane_src_ready),
    .out_data  (lane_src_data)
  );

  lzc_skid_buffer #(.WIDTH(65), .DEPTH(2)) u_dst (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_dst_valid),
    .in_ready  (lane_dst_ready),
    .in_data   ({lane_dst_last, lane_dst_data}),
    .out_valid (dst_out_valid),
    .out_ready (dst_out_ready),
    .out_data  (dst_out_data)
  );

  // A lane reports OK, RAW or DECODE_ERROR only, so its status bit 2 is tied
  // low inside the hardened lane and has no timing arc. Taking the bit would
  // leave a register here with no timed path.
  logic [2:0] lane_status;

  assign lane_status = {1'b0, lane_rsp_status[1:0]};

  lzc_skid_buffer #(.WIDTH(24), .DEPTH(1)) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_rsp_valid),
    .in_ready  (lane_rsp_ready),
    .in_data   ({lane_rsp_tag, lane_rsp_length, lane_status}),
    .out_valid (rsp_out_valid),
    .out_ready (rsp_out_ready),
    .out_data  (rsp_out_data)
  );

  // Busy from the first src word handed over to the response taken
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      busy <= 1'b0;
    end else if (lane_rsp_valid && lane_rsp_ready) begin
      busy <= 1'b0;
    end else if (lane_src_valid && lane_src_ready) begin
      busy <= 1'b1;
    end
  end

endmodule
