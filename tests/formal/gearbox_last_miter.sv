// Output gearbox against its changed copy, offered a word only when the original is ready
// (top_paths proves that on the top)

module gearbox_last_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        write_grant
);

  logic         original_done;
  logic         original_in_ready;
  logic         original_write_request;
  logic [6:0]   original_write_address;
  logic [255:0] original_write_data;
  logic         changed_done;
  logic         changed_in_ready;
  logic         changed_write_request;
  logic [6:0]   changed_write_address;
  logic [255:0] changed_write_data;

  lzc_gearbox_out u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .done(original_done),
    .in_valid(in_valid), .in_ready(original_in_ready), .in_data(in_data), .in_last(in_last),
    .write_request(original_write_request), .write_address(original_write_address),
    .write_grant(write_grant), .write_data(original_write_data)
  );

  lzc_gearbox_out_changed u_changed (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .done(changed_done),
    .in_valid(in_valid), .in_ready(changed_in_ready), .in_data(in_data), .in_last(in_last),
    .write_request(changed_write_request), .write_address(changed_write_address),
    .write_grant(write_grant), .write_data(changed_write_data)
  );

  always_comb begin
    assume (!in_valid || original_in_ready);
    assert (changed_done == original_done);
    assert (changed_write_request == original_write_request);
    assert (changed_write_address == original_write_address);
    assert (changed_write_data == original_write_data);
    assert (!in_valid || changed_in_ready == original_in_ready);
  end

endmodule
