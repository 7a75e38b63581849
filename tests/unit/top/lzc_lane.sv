// Bench stand-in for the lane partition, with the lane's ports and handshakes.
// It takes the whole input, then sends a result that push_page in
// lzc_top_tb.sv predicts, and a response chosen by the tag. Tag bit 7 gives
// RAW on compress and tag bit 6 gives DECODE_ERROR on expand. With stall set,
// ready and valid drop on a pseudo-random pattern.

module lzc_lane #(parameter int DECODE_OPS = 4) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_mode,
  input  logic [12:0] cmd_length,
  input  logic [7:0]  cmd_tag,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  output logic        dst_valid,
  input  logic        dst_ready,
  output logic [63:0] dst_data,
  output logic        dst_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [2:0]  rsp_status,
  output logic [12:0] rsp_length,
  output logic [7:0]  rsp_tag
);

  localparam int IDLE = 0;
  localparam int TAKE = 1;
  localparam int SEND = 2;
  localparam int RESPOND = 3;

  int          state;
  logic        mode;
  logic [7:0]  tag;
  logic [63:0] memory [512];
  int          words_in;
  int          words_taken;
  int          words_out;
  int          words_sent;
  logic [15:0] lfsr;

  // Bench controls and counters
  logic        stall;
  int          commands;
  int          src_starved;
  int          dst_blocked;

  initial begin
    stall = 1'b0;
  end

  assign scan_out = 4'd0;

  function automatic int result_bytes(input logic [7:0] t);
    return 200 + int'(t[5:0]) * 7;
  endfunction

  function automatic logic [63:0] result_word(input int k);
    logic [63:0] value;
    if (mode) begin
      value = memory[k % words_in] ^ {8{tag}} ^ 64'(k);
    end else begin
      value = memory[k] ^ {8{tag}};
      if (k == words_out - 1 && (result_bytes(tag) % 8) != 0) begin
        value = value & ~(64'hFFFF_FFFF_FFFF_FFFF << (8 * (result_bytes(tag) % 8)));
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state       <= IDLE;
      cmd_ready   <= 1'b0;
      src_ready   <= 1'b0;
      dst_valid   <= 1'b0;
      dst_last    <= 1'b0;
      rsp_valid   <= 1'b0;
      lfsr        <= 16'hACE1;
      commands    <= 0;
      src_starved <= 0;
      dst_blocked <= 0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      case (state)
        IDLE: begin
          cmd_ready <= 1'b1;
          if (cmd_valid && cmd_ready) begin
            cmd_ready   <= 1'b0;
            mode        <= cmd_mode;
            tag         <= cmd_tag;
            words_in    <= (int'(cmd_length) + 7) / 8;
            words_taken <= 0;
            commands    <= commands + 1;
            state       <= TAKE;
            src_ready   <= 1'b1;
          end
        end

        TAKE: begin
          if (src_valid && src_ready) begin
            memory[words_taken] <= src_data;
            words_taken <= words_taken + 1;
            if (words_taken + 1 == words_in) begin
              src_ready <= 1'b0;
              state     <= SEND;
              words_sent <= 0;
              if (mode) begin
                words_out <= 512;
              end else if (tag[7]) begin
                words_out <= 512;
              end else begin
                words_out <= (result_bytes(tag) + 7) / 8;
              end
            end else begin
              src_ready <= ~(stall & lfsr[0]);
            end
          end else begin
            if (src_ready && !src_valid && words_taken != 0) begin
              src_starved <= src_starved + 1;
            end
            src_ready <= ~(stall & lfsr[0]);
          end
        end

        SEND: begin
          if (dst_valid && !dst_ready) begin
            dst_blocked <= dst_blocked + 1;
          end
          if (!dst_valid || dst_ready) begin
            if (dst_valid && dst_last) begin
              dst_valid <= 1'b0;
              dst_last  <= 1'b0;
              state     <= RESPOND;
              rsp_valid <= 1'b1;
              rsp_tag   <= tag;
              if (mode) begin
                rsp_status <= tag[6] ? 3'd2 : 3'd0;
                rsp_length <= tag[6] ? 13'd0 : 13'd4096;
              end else begin
                rsp_status <= tag[7] ? 3'd1 : 3'd0;
                rsp_length <= tag[7] ? 13'd4096 : 13'(result_bytes(tag));
              end
            end else if (stall && lfsr[1]) begin
              dst_valid <= 1'b0;
            end else begin
              dst_valid  <= 1'b1;
              dst_data   <= (!mode && tag[7]) ? 64'd0 : result_word(words_sent);
              dst_last   <= (words_sent == words_out - 1);
              words_sent <= words_sent + 1;
            end
          end
        end

        default: begin
          if (rsp_valid && rsp_ready) begin
            rsp_valid <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
