// Piece queue between the boundary decoder and the copy executor

module lzc_expand_queue #(
  parameter int WRITES = 4,
  parameter int DEPTH  = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [WRITES-1:0]       write_valid,
  input  logic [WRITES*101-1:0]   write_piece,
  input  logic [1:0]              pop,
  output logic [1:0]              level,
  output logic [4:0]              count,
  output logic [302:0]            head
);

  localparam int PIECE_BITS   = 101;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [PIECE_BITS-1:0]   entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [3:0]              rank [WRITES];
  logic [3:0]              written;

  // Valid pieces are packed in slot order
  always_comb begin
    written = 4'd0;
    for (int i = 0; i < WRITES; i++) begin
      rank[i] = written;
      written = written + 4'(write_valid[i]);
    end
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] base,
                                                       input logic [POINTER_BITS-1:0] step);
    logic [POINTER_BITS:0] total;
    total = {1'b0, base} + {1'b0, step};
    return (total >= (POINTER_BITS+1)'(DEPTH)) ? POINTER_BITS'(total - (POINTER_BITS+1)'(DEPTH)) : total[POINTER_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < WRITES; i++) begin
        if (write_valid[i] && (advance(write_pointer, POINTER_BITS'(rank[i])) == POINTER_BITS'(e))) begin
          entry[e] <= write_piece[i*PIECE_BITS +: PIECE_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= 5'd0;
    end else begin
      read_pointer  <= advance(read_pointer, POINTER_BITS'(pop));
      write_pointer <= advance(write_pointer, POINTER_BITS'(written));
      count         <= count + 5'(written) - 5'(pop);
    end
  end

  assign level = (count > 5'd3) ? 2'd3 : count[1:0];

  for (genvar j = 0; j < 3; j++) begin : g_head
    assign head[j*PIECE_BITS +: PIECE_BITS] = entry[advance(read_pointer, POINTER_BITS'(j))];
  end

endmodule
