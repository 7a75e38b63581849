// Bench stand-in for the compress engine

module lzc_compress_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        start,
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

  // The page is stored, then byte 0 + 1 words are read from copy 1 at byte
  // 8i+1 and sent. A byte 1 of FF sends 512 words with status RAW.
  typedef enum logic [2:0] {IDLE, LOAD, SETTLE, READ, WAIT, SEND, DONE} state_t;

  state_t     state;
  logic [9:0] load_count;
  logic [9:0] load_total;
  logic [9:0] send_count;
  logic [9:0] send_total;
  logic [8:0] source_word;
  logic [1:0] wait_count;
  logic [2:0] status;

  // Source stalls from a free-running LFSR
  logic [7:0] throttle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= 8'h5A;
    end else begin
      throttle <= {throttle[6:0], throttle[7] ^ throttle[5] ^ throttle[4] ^ throttle[3]};
    end
  end

  assign src_ready        = (state == LOAD) & (throttle[2:0] != 3'd0) & ~(throttle[7] & throttle[6] & throttle[5]);
  assign pb_write_bytes   = 8'hFF;
  assign pb_read0_enable  = 1'b0;
  assign pb_read0_address = '0;
  assign pb_read1_enable  = (state == READ);
  assign pb_read1_address = 12'({send_count, 3'd0} + 13'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      pb_write_enable <= 1'b0;
      dst_valid       <= 1'b0;
      done            <= 1'b0;
    end else begin
      pb_write_enable <= 1'b0;
      done            <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= LOAD;
            load_count  <= '0;
            send_count  <= '0;
            source_word <= '0;
            load_total  <= 10'd512;
          end
        end
        LOAD: begin
          if (src_valid && src_ready) begin
            pb_write_enable  <= 1'b1;
            pb_write_address <= {load_count[8:0], 3'd0};
            pb_write_data    <= src_data;
            load_count       <= load_count + 10'd1;
            if (load_count == 10'd0) begin
              status     <= (src_data[15:8] == 8'hFF) ? 3'd1 : 3'd0;
              send_total <= (src_data[15:8] == 8'hFF) ? 10'd512 : {2'd0, src_data[7:0]} + 10'd1;
            end
            if (load_count + 10'd1 == load_total) begin
              state      <= SETTLE;
              wait_count <= '0;
            end
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= state_t'((send_count == send_total) ? DONE : READ);
          end
        end
        READ: begin
          state      <= WAIT;
          wait_count <= '0;
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state     <= SEND;
            dst_valid <= 1'b1;
            dst_data  <= pb_read1_data;
            dst_last  <= (send_count + 10'd1 == send_total);
          end
        end
        SEND: begin
          if (dst_ready) begin
            dst_valid   <= 1'b0;
            send_count  <= send_count + 10'd1;
            state       <= state_t'((send_count + 10'd1 == send_total) ? DONE : READ);
          end
        end
        DONE: begin
          done        <= 1'b1;
          done_status <= status;
          done_length <= (status == 3'd1) ? 13'd4096 : 13'({send_total, 3'd0});
          state       <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic unused;

  assign unused = scan_en ^ test_mode ^ (^pb_read0_data);

endmodule
