// 32-bit 3:2 carry-save adder, carries wrap off the top

module lzc_carry_save (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [30:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
  assign carry    = {majority, 1'b0};

endmodule
