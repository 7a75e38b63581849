// Two copies of the dst path's register slice, whose out_ready differs only while out_valid
// is low

module skid_ready_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [64:0] in_data,
  input  logic        out_ready_first,
  input  logic        out_ready_second
);

  logic        original_in_ready;
  logic        original_out_valid;
  logic [64:0] original_out_data;
  logic        changed_in_ready;
  logic        changed_out_valid;
  logic [64:0] changed_out_data;

  lzc_skid_buffer #(.WIDTH(65), .DEPTH(2)) u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_ready(original_in_ready),
    .in_data(in_data), .out_valid(original_out_valid), .out_ready(out_ready_first),
    .out_data(original_out_data)
  );

  lzc_skid_buffer_changed #(.WIDTH(65), .DEPTH(2)) u_changed (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_ready(changed_in_ready),
    .in_data(in_data), .out_valid(changed_out_valid), .out_ready(out_ready_second),
    .out_data(changed_out_data)
  );

  always_comb begin
    assume (!original_out_valid || out_ready_second == out_ready_first);
    assert (changed_in_ready == original_in_ready);
    assert (changed_out_valid == original_out_valid);
    assert (changed_out_data == original_out_data);
  end

endmodule
