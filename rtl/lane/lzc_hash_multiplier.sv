// Window times 0x9E3779B1 mod 2^32, as a sum and a carry vector

module lzc_hash_multiplier (
  input  logic [31:0] window,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // Signed digits of 0x9E3779B1: +2^0 +2^9 +2^22 +2^29 +2^31 and -2^4 -2^6
  // -2^11 -2^15 -2^19 -2^25. A negative digit adds the inverted window
  // shifted up, and the ones it needs are gathered in NEGATIVE_ONES.
  localparam logic [31:0] NEGATIVE_ONES = 32'h0208_8850;

  logic [31:0] terms [12];

  assign terms[0]  = window;
  assign terms[1]  = window << 9;
  assign terms[2]  = window << 22;
  assign terms[3]  = window << 29;
  assign terms[4]  = window << 31;
  assign terms[5]  = ~window << 4;
  assign terms[6]  = ~window << 6;
  assign terms[7]  = ~window << 11;
  assign terms[8]  = ~window << 15;
  assign terms[9]  = ~window << 19;
  assign terms[10] = ~window << 25;
  assign terms[11] = NEGATIVE_ONES;

  // Carry-save tree: 12, 8, 6, 4, 3, 2
  logic [31:0] level1 [8];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    lzc_carry_save u_adder (
      .a     (terms[3*i]),
      .b     (terms[3*i+1]),
      .c     (terms[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    lzc_carry_save u_adder (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    lzc_carry_save u_adder (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  lzc_carry_save u_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );
  assign level4[2] = level3[3];

  lzc_carry_save u_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
