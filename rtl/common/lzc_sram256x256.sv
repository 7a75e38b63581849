// Single-port 256x256 SRAM behind a clock gate

module lzc_sram256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;
  logic write_allowed;

  // Writes held off in test mode
  assign write_allowed = write_enable & ~test_mode;

  lzc_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write_allowed),
    .ce_in   (enable),
    .clk     (macro_clock)
  );

endmodule
