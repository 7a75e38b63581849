// ASAP7 integrated clock gate for scan simulation

// The kit's Liberty gives this cell as a statetable, which yosys cannot turn into a model.
// The enable latch is open while CLK is low, so GCLK cannot glitch high.
module ICGx5_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
