// Piece queue between the boundary decoder and the copy executor

module lzc_expand_queue #(
  parameter int WRITES = 4,
  parameter int DEPTH  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [WRITES-1:0]       write_slot,
  input  logic [WRITES-1:0]       write_valid,
  input  logic [WRITES*96-1:0]    write_piece,
  input  logic [1:0]              pop,
  output logic [1:0]              level,
  output logic [4:0]              held,
  output logic [95:0]             head,
  output logic [191:0]            head_data
);

  localparam int PIECE_BITS   = 96;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [PIECE_BITS-1:0]   entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer [3];
  logic [POINTER_BITS-1:0] data_pointer [3];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [3:0]              written;
  logic [1:0]              popped;
  logic [4:0]              count;

  // Valid pieces come packed from slot 0
  always_comb begin
    written = 4'd0;
    for (int i = 0; i < WRITES; i++) begin
      written = written + 4'(write_valid[i]);
    end
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] base,
                                                       input logic [POINTER_BITS-1:0] step);
    logic [POINTER_BITS:0] total;
    total = {1'b0, base} + {1'b0, step};
    return (total >= (POINTER_BITS+1)'(DEPTH)) ? POINTER_BITS'(total - (POINTER_BITS+1)'(DEPTH)) : total[POINTER_BITS-1:0];
  endfunction

  // Every slot the decoder reserved is written, valid or not, so the write
  // enables come from flops. Only the valid pieces move the write pointer.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < WRITES; i++) begin
        if (write_slot[i] && (advance(write_pointer, POINTER_BITS'(i)) == POINTER_BITS'(e))) begin
          entry[e] <= write_piece[i*PIECE_BITS +: PIECE_BITS];
        end
      end
    end
  end

  // Read steps are formed ahead from flops and picked by the pop count, which
  // arrives late from the executor layout
  logic [POINTER_BITS-1:0] read_step [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      read_step[k] = advance(read_pointer[0], POINTER_BITS'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int j = 0; j < 3; j++) begin
        read_pointer[j] <= POINTER_BITS'(j);
        data_pointer[j] <= POINTER_BITS'(j);
      end
      write_pointer <= '0;
      count         <= 5'd0;
      popped        <= 2'd0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        read_pointer[j] <= read_step[j + 32'(pop)];
        data_pointer[j] <= read_pointer[j];
      end
      write_pointer <= advance(write_pointer, POINTER_BITS'(written));
      count         <= held + 5'(written);
      popped        <= pop;
    end
  end

  // The count takes each pop a cycle late, to keep it off the layout loop
  assign held  = count - 5'(popped);
  assign level = (held > 5'd3) ? 2'd3 : held[1:0];

  // Each head slot keeps its own pointer, so the head reads need no adder.
  // The literal bytes of the heads are read a cycle late, from the pointers of
  // the cycle before, in place of a register copy in the executor. An entry
  // that was a valid head is not written again before the decoder sees it
  // popped, so it still holds its piece then.
  for (genvar j = 0; j < 3; j++) begin : g_head
    assign head[j*32 +: 32]      = entry[read_pointer[j]][PIECE_BITS-1:64];
    assign head_data[j*64 +: 64] = entry[data_pointer[j]][63:0];
  end

endmodule
