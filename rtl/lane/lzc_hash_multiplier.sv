// Window times 0x9E3779B1 mod 2^32, reduced to four vectors that add up to it

module lzc_hash_multiplier (
  input  logic [31:0] window,
  output logic [3:0][31:0] partial
);

  // Set bits of 0x9E3779B1, five bits each, lowest first
  localparam logic [94:0] SHIFTS = {5'd31, 5'd28, 5'd27, 5'd26, 5'd25, 5'd21, 5'd20, 5'd18, 5'd17, 5'd16,
                                    5'd14, 5'd13, 5'd12, 5'd11, 5'd8, 5'd7, 5'd5, 5'd4, 5'd0};

  logic [31:0] terms [19];

  for (genvar i = 0; i < 19; i++) begin : g_terms
    assign terms[i] = window << SHIFTS[5*i +: 5];
  end

  // Carry-save tree: 19, 13, 9, 6, 4
  logic [31:0] level1 [13];
  logic [31:0] level2 [9];
  logic [31:0] level3 [6];

  for (genvar i = 0; i < 6; i++) begin : g_level1
    lzc_carry_save u_adder (
      .a     (terms[3*i]),
      .b     (terms[3*i+1]),
      .c     (terms[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end
  assign level1[12] = terms[18];

  for (genvar i = 0; i < 4; i++) begin : g_level2
    lzc_carry_save u_adder (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end
  assign level2[8] = level1[12];

  for (genvar i = 0; i < 3; i++) begin : g_level3
    lzc_carry_save u_adder (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level4
    lzc_carry_save u_adder (
      .a     (level3[3*i]),
      .b     (level3[3*i+1]),
      .c     (level3[3*i+2]),
      .sum   (partial[2*i]),
      .carry (partial[2*i+1])
    );
  end

endmodule
