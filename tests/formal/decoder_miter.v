// Original and mutated boundary decoders side by side

module lzc_decoder_miter (
  input         clk,
  input         rst_n,
  input         start,
  input  [12:0] length,
  input         src_valid,
  input  [63:0] src_data,
  input         stop_decode,
  input  [4:0]  queue_count
);

  wire [295:0] original;
  wire [295:0] mutated;

  lzc_boundary_decoder u_original (
    .clk(clk), .rst_n(rst_n), .start(start), .length(length), .src_valid(src_valid), .src_ready(original[0]),
    .src_data(src_data), .stop_decode(stop_decode), .queue_count(queue_count), .piece_slot(original[3:1]),
    .piece_valid(original[6:4]), .piece(original[294:7]), .input_done(original[295])
  );

  lzc_boundary_decoder_mutant u_mutated (
    .clk(clk), .rst_n(rst_n), .start(start), .length(length), .src_valid(src_valid), .src_ready(mutated[0]),
    .src_data(src_data), .stop_decode(stop_decode), .queue_count(queue_count), .piece_slot(mutated[3:1]),
    .piece_valid(mutated[6:4]), .piece(mutated[294:7]), .input_done(mutated[295])
  );

  always @* assert (original == mutated);

endmodule
