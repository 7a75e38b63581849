// A lane sends no dst word from reset, or from the handshake of a page's last word, until it
// has taken its next command

module lane_quiet (
  input clock,
  input rst_core_n,
  input cmd_valid,
  input dst_ready
);

  wire cmd_ready;
  wire dst_valid;
  wire dst_last;

  lzc_lane u_lane (
    .clk_core(clock), .rst_core_n(rst_core_n), .test_mode(1'b0), .scan_en(1'b0),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .dst_valid(dst_valid), .dst_ready(dst_ready), .dst_last(dst_last)
  );

  reg reset_n = 1'b0;
  reg quiet = 1'b1;

  always @(posedge clock) begin
    reset_n <= rst_core_n;
    if (!reset_n) begin
      quiet <= 1'b1;
    end else if (cmd_valid && cmd_ready) begin
      quiet <= 1'b0;
    end else if (dst_valid && dst_ready && dst_last) begin
      quiet <= 1'b1;
    end
  end

  always @* assert (!(quiet && dst_valid));

endmodule
