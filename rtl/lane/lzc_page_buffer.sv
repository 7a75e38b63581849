// Two copies of the 4 KB page with one byte-masked write port and one unaligned
// 8-byte read port per copy. A copy is split into even and odd words, so any 8
// bytes touch one even and one odd word and both are read in the same cycle.
// Reads take three cycles: macro read, bank select, then a 16-byte rotate.
// Writes are rotated into the even/odd layout, registered, and land a cycle later.

module lzc_page_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_bytes,
  input  logic        read0_enable,
  input  logic [11:0] read0_address,
  output logic [63:0] read0_data,
  input  logic        read1_enable,
  input  logic [11:0] read1_address,
  output logic [63:0] read1_data
);

  // Word placement
  // Byte address a sits in word w = a[11:3]. Of the two words a read touches,
  // the odd one is always at {w[8], w[7:1]}, and the even one at w[8:1] + w[0]
  // (wrapping past word 511 to word 0). Bit 7 of those 8-bit values picks the
  // macro half (0 or 1), bits 6:0 are the macro address.
  logic [7:0] write_even_word;
  logic [7:0] write_odd_word;
  logic [7:0] read0_even_word;
  logic [7:0] read0_odd_word;
  logic [7:0] read1_even_word;
  logic [7:0] read1_odd_word;

  assign write_even_word = write_address[11:4] + {7'd0, write_address[3]};
  assign write_odd_word  = write_address[11:4];
  assign read0_even_word = read0_address[11:4] + {7'd0, read0_address[3]};
  assign read0_odd_word  = read0_address[11:4];
  assign read1_even_word = read1_address[11:4] + {7'd0, read1_address[3]};
  assign read1_odd_word  = read1_address[11:4];

  // Write rotate
  // Byte i of write_data goes to byte (address[3:0] + i) mod 16 of the pair
  // {odd word, even word}, and the bytes outside that span are masked off.
  logic [127:0] write_rotated;
  logic [15:0]  write_mask_rotated;

  for (genvar j = 0; j < 16; j++) begin : g_write_rotate
    logic [3:0] source;
    assign source                  = 4'(j) - write_address[3:0];
    assign write_rotated[8*j +: 8] = write_data[8*source[2:0] +: 8];
    assign write_mask_rotated[j]   = ~source[3] & write_bytes[source[2:0]];
  end

  // Write stage register
  logic        write_even_valid;
  logic        write_odd_valid;
  logic        write_even_half;
  logic        write_odd_half;
  logic [6:0]  write_even_address;
  logic [6:0]  write_odd_address;
  logic [63:0] write_even_data;
  logic [63:0] write_odd_data;
  logic [7:0]  write_even_bytes;
  logic [7:0]  write_odd_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_even_valid <= 1'b0;
      write_odd_valid  <= 1'b0;
    end else begin
      write_even_valid <= write_enable & (|write_mask_rotated[7:0]);
      write_odd_valid  <= write_enable & (|write_mask_rotated[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_even_half    <= write_even_word[7];
      write_odd_half     <= write_odd_word[7];
      write_even_address <= write_even_word[6:0];
      write_odd_address  <= write_odd_word[6:0];
      write_even_data    <= write_rotated[63:0];
      write_odd_data     <= write_rotated[127:64];
      write_even_bytes   <= write_mask_rotated[7:0];
      write_odd_bytes    <= write_mask_rotated[15:8];
    end
  end

  logic [63:0] write_even_mask;
  logic [63:0] write_odd_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_even_mask[8*i +: 8] = {8{write_even_bytes[i]}};
      write_odd_mask[8*i +: 8]  = {8{write_odd_bytes[i]}};
    end
  end

  logic write_enable_e0;
  logic write_enable_e1;
  logic write_enable_o0;
  logic write_enable_o1;

  assign write_enable_e0 = write_even_valid & ~write_even_half;
  assign write_enable_e1 = write_even_valid & write_even_half;
  assign write_enable_o0 = write_odd_valid & ~write_odd_half;
  assign write_enable_o1 = write_odd_valid & write_odd_half;

  // Read enables per macro
  logic read0_enable_e0;
  logic read0_enable_e1;
  logic read0_enable_o0;
  logic read0_enable_o1;
  logic read1_enable_e0;
  logic read1_enable_e1;
  logic read1_enable_o0;
  logic read1_enable_o1;

  assign read0_enable_e0 = read0_enable & ~read0_even_word[7];
  assign read0_enable_e1 = read0_enable & read0_even_word[7];
  assign read0_enable_o0 = read0_enable & ~read0_odd_word[7];
  assign read0_enable_o1 = read0_enable & read0_odd_word[7];
  assign read1_enable_e0 = read1_enable & ~read1_even_word[7];
  assign read1_enable_e1 = read1_enable & read1_even_word[7];
  assign read1_enable_o0 = read1_enable & ~read1_odd_word[7];
  assign read1_enable_o1 = read1_enable & read1_odd_word[7];

  // Macros
  logic [63:0] pb0_e0_data;
  logic [63:0] pb0_o0_data;
  logic [63:0] pb0_e1_data;
  logic [63:0] pb0_o1_data;
  logic [63:0] pb1_e0_data;
  logic [63:0] pb1_o0_data;
  logic [63:0] pb1_e1_data;
  logic [63:0] pb1_o1_data;

  lzc_rf128x64 u_pb0_e0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read0_enable_e0),
    .read_address  (read0_even_word[6:0]),
    .read_data     (pb0_e0_data),
    .write_enable  (write_enable_e0),
    .write_address (write_even_address),
    .write_data    (write_even_data),
    .write_mask    (write_even_mask)
  );

  lzc_rf128x64 u_pb0_o0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read0_enable_o0),
    .read_address  (read0_odd_word[6:0]),
    .read_data     (pb0_o0_data),
    .write_enable  (write_enable_o0),
    .write_address (write_odd_address),
    .write_data    (write_odd_data),
    .write_mask    (write_odd_mask)
  );

  lzc_rf128x64 u_pb0_e1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read0_enable_e1),
    .read_address  (read0_even_word[6:0]),
    .read_data     (pb0_e1_data),
    .write_enable  (write_enable_e1),
    .write_address (write_even_address),
    .write_data    (write_even_data),
    .write_mask    (write_even_mask)
  );

  lzc_rf128x64 u_pb0_o1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read0_enable_o1),
    .read_address  (read0_odd_word[6:0]),
    .read_data     (pb0_o1_data),
    .write_enable  (write_enable_o1),
    .write_address (write_odd_address),
    .write_data    (write_odd_data),
    .write_mask    (write_odd_mask)
  );

  lzc_rf128x64 u_pb1_e0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read1_enable_e0),
    .read_address  (read1_even_word[6:0]),
    .read_data     (pb1_e0_data),
    .write_enable  (write_enable_e0),
    .write_address (write_even_address),
    .write_data    (write_even_data),
    .write_mask    (write_even_mask)
  );

  lzc_rf128x64 u_pb1_o0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read1_enable_o0),
    .read_address  (read1_odd_word[6:0]),
    .read_data     (pb1_o0_data),
    .write_enable  (write_enable_o0),
    .write_address (write_odd_address),
    .write_data    (write_odd_data),
    .write_mask    (write_odd_mask)
  );

  lzc_rf128x64 u_pb1_e1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read1_enable_e1),
    .read_address  (read1_even_word[6:0]),
    .read_data     (pb1_e1_data),
    .write_enable  (write_enable_e1),
    .write_address (write_even_address),
    .write_data    (write_even_data),
    .write_mask    (write_even_mask)
  );

  lzc_rf128x64 u_pb1_o1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read1_enable_o1),
    .read_address  (read1_odd_word[6:0]),
    .read_data     (pb1_o1_data),
    .write_enable  (write_enable_o1),
    .write_address (write_odd_address),
    .write_data    (write_odd_data),
    .write_mask    (write_odd_mask)
  );

  // Read select state
  // Captured only on a read, so with the macro outputs also held the whole
  // pipeline keeps showing the last read without load enables on the data path.
  logic       read0_even_half;
  logic       read0_odd_half;
  logic [3:0] read0_offset;
  logic [3:0] read0_offset_late;
  logic       read1_even_half;
  logic       read1_odd_half;
  logic [3:0] read1_offset;
  logic [3:0] read1_offset_late;

  always_ff @(posedge clk) begin
    if (read0_enable) begin
      read0_even_half <= read0_even_word[7];
      read0_odd_half  <= read0_odd_word[7];
      read0_offset    <= read0_address[3:0];
    end
    if (read1_enable) begin
      read1_even_half <= read1_even_word[7];
      read1_odd_half  <= read1_odd_word[7];
      read1_offset    <= read1_address[3:0];
    end
  end

  // Bank select
  logic [63:0] read0_even_data;
  logic [63:0] read0_odd_data;
  logic [63:0] read1_even_data;
  logic [63:0] read1_odd_data;

  always_ff @(posedge clk) begin
    read0_even_data   <= read0_even_half ? pb0_e1_data : pb0_e0_data;
    read0_odd_data    <= read0_odd_half ? pb0_o1_data : pb0_o0_data;
    read1_even_data   <= read1_even_half ? pb1_e1_data : pb1_e0_data;
    read1_odd_data    <= read1_odd_half ? pb1_o1_data : pb1_o0_data;
    read0_offset_late <= read0_offset;
    read1_offset_late <= read1_offset;
  end

  // Byte rotate
  // Output byte i is byte (offset + i) mod 16 of {odd word, even word}.
  logic [127:0] read0_pair;
  logic [127:0] read1_pair;
  logic [63:0]  read0_rotated;
  logic [63:0]  read1_rotated;

  assign read0_pair = {read0_odd_data, read0_even_data};
  assign read1_pair = {read1_odd_data, read1_even_data};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read0_rotated[8*i +: 8] = read0_pair[8*(4'(read0_offset_late + 4'(i))) +: 8];
      read1_rotated[8*i +: 8] = read1_pair[8*(4'(read1_offset_late + 4'(i))) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    read0_data <= read0_rotated;
    read1_data <= read1_rotated;
  end

endmodule
