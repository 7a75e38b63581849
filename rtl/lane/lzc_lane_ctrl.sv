// Lane control. A command from the port registers starts the compress or the
// expand engine, and the source words are passed to that engine until the
// command's word count is reached. Output words go to the output stage, and
// an expand page is padded with zero words to 512 if the engine stops early
// on a decode error. Once the engine is done, the remaining source words
// have been drained and the last output word has left the lane, the response
// is raised and held until the port takes it.

module lzc_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        command_mode,
  input  logic [12:0] command_length,
  input  logic [7:0]  command_tag,
  output logic        command_idle,

  input  logic        in_valid,
  output logic        in_ready,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_last_taken,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [2:0]  rsp_status,
  output logic [12:0] rsp_length,
  output logic [7:0]  rsp_tag,

  output logic        compress_start,
  output logic        compress_src_valid,
  input  logic        compress_src_ready,
  input  logic        compress_dst_valid,
  output logic        compress_dst_ready,
  input  logic [63:0] compress_dst_data,
  input  logic        compress_dst_last,
  input  logic        compress_done,
  input  logic [2:0]  compress_done_status,
  input  logic [12:0] compress_done_length,
  input  logic        compress_pb_write_enable,
  input  logic [11:0] compress_pb_write_address,
  input  logic [63:0] compress_pb_write_data,
  input  logic [7:0]  compress_pb_write_bytes,
  input  logic        compress_pb_read0_enable,
  input  logic [11:0] compress_pb_read0_address,
  input  logic        compress_pb_read1_enable,
  input  logic [11:0] compress_pb_read1_address,

  output logic        expand_start,
  output logic [12:0] expand_length,
  output logic        expand_src_valid,
  input  logic        expand_src_ready,
  input  logic        expand_dst_valid,
  output logic        expand_dst_ready,
  input  logic [63:0] expand_dst_data,
  input  logic        expand_done,
  input  logic [2:0]  expand_done_status,
  input  logic [12:0] expand_done_length,
  input  logic        expand_pb_write_enable,
  input  logic [11:0] expand_pb_write_address,
  input  logic [63:0] expand_pb_write_data,
  input  logic [7:0]  expand_pb_write_bytes,
  input  logic        expand_pb_read0_enable,
  input  logic [11:0] expand_pb_read0_address,
  input  logic        expand_pb_read1_enable,
  input  logic [11:0] expand_pb_read1_address,

  output logic        pb_write_enable,
  output logic [11:0] pb_write_address,
  output logic [63:0] pb_write_data,
  output logic [7:0]  pb_write_bytes,
  output logic        pb_read0_enable,
  output logic [11:0] pb_read0_address,
  output logic        pb_read1_enable,
  output logic [11:0] pb_read1_address
);

  localparam logic [2:0] STATUS_DECODE_ERROR = 3'd2;
  localparam logic [9:0] LAST_WORD = 10'd511;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    RESPOND
  } state_t;

  state_t      state;
  logic        mode;
  logic [9:0]  src_words;
  logic [9:0]  src_count;
  logic [9:0]  dst_count;
  logic        dst_complete;
  logic        last_taken;
  logic [2:0]  status;
  logic [12:0] length;

  assign command_idle = (state == IDLE);

  // Source words
  // The count stops at the command's word count, so no word of a later
  // command ever reaches this command's engine.
  logic src_open;
  logic src_accept;
  logic engine_src_ready;

  assign src_open         = (src_count != src_words);
  assign engine_src_ready = mode ? expand_src_ready : compress_src_ready;

  always_comb begin
    compress_src_valid = 1'b0;
    expand_src_valid   = 1'b0;
    in_ready           = 1'b0;
    if (state == RUN && src_open) begin
      compress_src_valid = in_valid & ~mode;
      expand_src_valid   = in_valid & mode;
      in_ready           = engine_src_ready;
    end else if (state == FINISH && src_open) begin
      in_ready = 1'b1;
    end
  end

  assign src_accept = in_valid & in_ready;

  // Output words
  // The lane owns the 512-word limit and the last flag of an expand page.
  // Words past 512 are taken from the engine and dropped.
  logic engine_dst_valid;
  logic engine_dst_last;

  assign engine_dst_valid = mode ? expand_dst_valid : compress_dst_valid;
  assign engine_dst_last  = mode ? 1'b0 : compress_dst_last;

  always_comb begin
    out_valid          = 1'b0;
    out_data           = mode ? expand_dst_data : compress_dst_data;
    out_last           = engine_dst_last | (dst_count == LAST_WORD);
    compress_dst_ready = 1'b0;
    expand_dst_ready   = 1'b0;
    if (state == RUN) begin
      out_valid          = engine_dst_valid & ~dst_complete;
      compress_dst_ready = ~mode & (out_ready | dst_complete);
      expand_dst_ready   = mode & (out_ready | dst_complete);
    end else if (state == FINISH && mode && !dst_complete) begin
      out_valid = 1'b1;
      out_data  = '0;
    end
  end

  logic dst_accept;

  assign dst_accept = out_valid & out_ready;

  // Engine done
  logic        engine_done;
  logic [2:0]  engine_status;
  logic [12:0] engine_length;

  assign engine_done   = mode ? expand_done : compress_done;
  assign engine_status = mode ? expand_done_status : compress_done_status;
  assign engine_length = mode ? expand_done_length : compress_done_length;

  // Sequencing
  logic finished;

  assign finished = ~src_open & dst_complete & last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      compress_start <= 1'b0;
      expand_start   <= 1'b0;
      rsp_valid      <= 1'b0;
    end else begin
      compress_start <= 1'b0;
      expand_start   <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            state          <= RUN;
            compress_start <= ~command_mode;
            expand_start   <= command_mode;
          end
        end
        RUN: begin
          if (engine_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finished) begin
            state     <= RESPOND;
            rsp_valid <= 1'b1;
          end
        end
        RESPOND: begin
          if (rsp_ready) begin
            state     <= IDLE;
            rsp_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= 1'b0;
      src_words     <= '0;
      expand_length <= '0;
      rsp_tag       <= '0;
    end else if (state == IDLE && command_valid) begin
      mode          <= command_mode;
      src_words     <= 10'((command_length + 13'd7) >> 3);
      expand_length <= command_length;
      rsp_tag       <= command_tag;
    end
  end

  // Word counts
  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE && command_valid)) begin
      src_count     <= '0;
      dst_count     <= '0;
      dst_complete  <= 1'b0;
      last_taken    <= 1'b0;
    end else begin
      if (src_accept) begin
        src_count <= src_count + 10'd1;
      end
      if (dst_accept) begin
        dst_count <= dst_count + 10'd1;
        if (out_last) begin
          dst_complete <= 1'b1;
        end
      end
      if (out_last_taken) begin
        last_taken <= 1'b1;
      end
    end
  end

  // Response fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      length <= '0;
    end else if (state == RUN && engine_done) begin
      status <= engine_status;
      length <= (engine_status == STATUS_DECODE_ERROR) ? 13'd0 : engine_length;
    end
  end

  assign rsp_status = status;
  assign rsp_length = length;

  // Page buffer ports by mode
  always_comb begin
    if (mode) begin
      pb_write_enable  = expand_pb_write_enable;
      pb_write_address = expand_pb_write_address;
      pb_write_data    = expand_pb_write_data;
      pb_write_bytes   = expand_pb_write_bytes;
      pb_read0_enable  = expand_pb_read0_enable;
      pb_read0_address = expand_pb_read0_address;
      pb_read1_enable  = expand_pb_read1_enable;
      pb_read1_address = expand_pb_read1_address;
    end else begin
      pb_write_enable  = compress_pb_write_enable;
      pb_write_address = compress_pb_write_address;
      pb_write_data    = compress_pb_write_data;
      pb_write_bytes   = compress_pb_write_bytes;
      pb_read0_enable  = compress_pb_read0_enable;
      pb_read0_address = compress_pb_read0_address;
      pb_read1_enable  = compress_pb_read1_enable;
      pb_read1_address = compress_pb_read1_address;
    end
  end

endmodule
