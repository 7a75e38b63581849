// Simulation model of the kit's fakeram7_256x256 (single-port SRAM)

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [0:255];

  // A write cycle leaves rd_out unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
