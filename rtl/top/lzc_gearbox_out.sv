// Output gearbox of one lane. Words from the lane are packed four to a beat in
// an assembly buffer, and a complete beat moves to a holding buffer that is
// written into the lane's output slot while the next beat assembles. Both are
// gated 256-bit registers, so the staging macro sees only the holding buffer.
// The macro takes the data in the cycle after the grant, so the holding buffer
// is freed one cycle after its grant.

module lzc_gearbox_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_last,

  output logic         write_request,
  output logic [6:0]   write_address,
  input  logic         write_grant,
  output logic [255:0] write_data
);

  logic        accepting;
  logic [1:0]  word_index;
  logic        assembly_full;
  logic        assembly_last;
  logic        holding_valid;
  logic        holding_last;
  logic        writing;
  logic        take_word;
  logic        move;
  logic        holding_clock;
  wire  [63:0] quarter_data [4];

  // Assembly
  // A full assembly moves out at the same edge that loads word 0 of the next
  // beat, because the holding buffer samples the old contents.
  assign move      = assembly_full & ~holding_valid;
  assign in_ready  = accepting & (~assembly_full | ~holding_valid);
  assign take_word = in_valid & in_ready;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic        quarter_clock;
    logic [63:0] word;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((take_word & (word_index == 2'(q))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (quarter_clock)
    );

    always_ff @(posedge quarter_clock) begin
      word <= in_data;
    end

    assign quarter_data[q] = word;
  end

  // Holding buffer
  lzc_icg u_holding_gate (
    .clk         (clk),
    .enable      (move | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    write_data <= {quarter_data[3], quarter_data[2], quarter_data[1], quarter_data[0]};
  end

  assign write_request = holding_valid & ~writing;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting     <= 1'b0;
      word_index    <= 2'd0;
      assembly_full <= 1'b0;
      assembly_last <= 1'b0;
      holding_valid <= 1'b0;
      holding_last  <= 1'b0;
      writing       <= 1'b0;
      write_address <= 7'd0;
      done          <= 1'b0;
    end else begin
      writing <= write_grant;
      done    <= writing & holding_last;

      if (start) begin
        accepting     <= 1'b1;
        word_index    <= 2'd0;
        write_address <= 7'd0;
      end else begin
        if (take_word) begin
          if (in_last) begin
            accepting <= 1'b0;
          end
          word_index <= (in_last || word_index == 2'd3) ? 2'd0 : word_index + 2'd1;
        end
        if (writing) begin
          write_address <= write_address + 7'd1;
        end
      end

      if (take_word && (in_last || word_index == 2'd3)) begin
        assembly_full <= 1'b1;
        assembly_last <= in_last;
      end else if (move) begin
        assembly_full <= 1'b0;
      end

      if (move) begin
        holding_valid <= 1'b1;
        holding_last  <= assembly_last;
      end else if (writing) begin
        holding_valid <= 1'b0;
      end
    end
  end

endmodule
