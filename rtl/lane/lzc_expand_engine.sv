// Expand engine: boundary decoder, piece queue and copy executor

module lzc_expand_engine #(
  parameter int DECODE_OPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  // Scan is stitched by the flow, and test_mode acts in the macro wrappers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        start,
  input  logic [12:0] length,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  output logic        pb_write_enable,
  output logic [11:0] pb_write_address,
  output logic [63:0] pb_write_data,
  output logic [7:0]  pb_write_bytes,
  output logic        pb_read0_enable,
  output logic [11:0] pb_read0_address,
  input  logic [63:0] pb_read0_data,
  output logic        pb_read1_enable,
  output logic [11:0] pb_read1_address,
  input  logic [63:0] pb_read1_data,
  output logic        dst_valid,
  input  logic        dst_ready,
  output logic [63:0] dst_data,
  output logic        dst_last,
  output logic        done,
  output logic [2:0]  done_status,
  output logic [12:0] done_length
);

  // A group writes up to one piece more than its opcodes
  localparam int PIECES      = DECODE_OPS + 1;
  localparam int QUEUE_DEPTH = (2 * PIECES > 8) ? 2 * PIECES : 8;

  logic                         stop_decode;
  logic                         input_done;
  logic                         output_done;
  logic                         decode_error;
  logic [PIECES-1:0]            piece_slot;
  logic [PIECES-1:0]            piece_valid;
  logic [PIECES*96-1:0]         piece;
  logic [1:0]                   queue_level;
  logic [4:0]                   queue_count;
  logic [95:0]                  queue_head;
  logic [191:0]                 queue_data;
  logic [1:0]                   queue_pop;
  logic                         busy;

  lzc_boundary_decoder #(
    .DECODE_OPS  (DECODE_OPS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_boundary_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .length      (length),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .stop_decode (stop_decode),
    .queue_count (queue_count),
    .piece_slot  (piece_slot),
    .piece_valid (piece_valid),
    .piece       (piece),
    .input_done  (input_done)
  );

  lzc_expand_queue #(
    .WRITES (PIECES),
    .DEPTH  (QUEUE_DEPTH)
  ) u_expand_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .write_slot  (piece_slot),
    .write_valid (piece_valid),
    .write_piece (piece),
    .pop         (queue_pop),
    .level       (queue_level),
    .held        (queue_count),
    .head        (queue_head),
    .head_data   (queue_data)
  );

  lzc_copy_executor u_copy_executor (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .queue_level      (queue_level),
    .queue_head       (queue_head),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .stop_decode      (stop_decode),
    .pb_write_enable  (pb_write_enable),
    .pb_write_address (pb_write_address),
    .pb_write_data    (pb_write_data),
    .pb_write_bytes   (pb_write_bytes),
    .pb_read0_enable  (pb_read0_enable),
    .pb_read0_address (pb_read0_address),
    .pb_read0_data    (pb_read0_data),
    .pb_read1_enable  (pb_read1_enable),
    .pb_read1_address (pb_read1_address),
    .pb_read1_data    (pb_read1_data),
    .dst_valid        (dst_valid),
    .dst_ready        (dst_ready),
    .dst_data         (dst_data),
    .dst_last         (dst_last),
    .output_done      (output_done),
    .decode_error     (decode_error)
  );

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      done_status <= 3'd0;
      done_length <= 13'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && output_done && input_done) begin
        busy        <= 1'b0;
        done        <= 1'b1;
        done_status <= decode_error ? 3'd2 : 3'd0;
        done_length <= decode_error ? 13'd0 : 13'd4096;
      end
    end
  end

endmodule
