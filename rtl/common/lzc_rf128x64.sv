// Two-port 128x64 register file behind per-port clock gates

module lzc_rf128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;
  logic write_allowed;

  // Writes held off in test mode
  assign write_allowed = write_enable & ~test_mode;

  lzc_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  lzc_icg u_write_gate (
    .clk         (clk),
    .enable      (write_allowed),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_allowed),
    .ren_in    (read_enable),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

endmodule
