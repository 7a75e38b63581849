// Packer of the compress engine. The pair bytes of the hash stream are kept in
// a 96-byte store indexed by position, which holds the 64-byte literal buffer
// and the positions not yet decided. A sequencer turns literal chunks, matches
// and the end of stream into items of up to 8 bytes, which are packed into
// 64-bit words for dst; words past the 512th are dropped and the page is RAW.

module lzc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stream_take,
  input  logic [15:0] pair_bytes,
  input  logic [12:0] stream_position,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic        event_end,
  input  logic [11:0] event_position,
  input  logic [11:0] event_distance,
  input  logic [12:0] event_length,
  input  logic [12:0] match_bound,
  input  logic [12:0] decided_position,
  input  logic        parse_finished,
  output logic        store_block,
  output logic        output_hold,
  output logic        dst_valid,
  input  logic        dst_ready,
  output logic [63:0] dst_data,
  output logic        dst_last,
  output logic        done,
  output logic [2:0]  done_status,
  output logic [12:0] done_length
);

  localparam logic [7:0] LITERAL_OPCODE = 8'hE0;
  localparam logic [7:0] MATCH_OPCODE = 8'hF0;
  localparam logic [7:0] EOS_OPCODE = 8'h06;

  logic advance;

  // Literal store, 12 words of 8 bytes, byte p at p mod 96. Besides the
  // 64-byte literal buffer it holds the positions the extender has not
  // decided yet. At 80 bytes the literal-heavy pages lost about 75 cycles.
  logic [63:0] store_word [12];
  logic [3:0]  write_word;
  logic [1:0]  write_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_word <= '0;
      write_pair <= '0;
    end else if (stream_take) begin
      write_pair <= write_pair + 2'd1;
      if (&write_pair) begin
        write_word <= (write_word == 4'd11) ? 4'd0 : write_word + 4'd1;
      end
    end
  end

  // Every slot gets its own enable. Yosys's reading of a part-select write
  // at a computed offset into an array word lost the other bytes of the word.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 12; word++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (stream_take && write_word == 4'(word) && write_pair == 2'(pair)) begin
          store_word[word][16*pair +: 16] <= pair_bytes;
        end
      end
    end
  end

  // Read word from the position: p mod 96 is 32 * ((p >> 5) mod 3) + p[4:0].
  // The sequencer keeps (p >> 5) mod 3 of its two positions in registers.
  function automatic logic [1:0] modulo3(input logic [7:0] value);
    logic [3:0] digits;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: modulo3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:       modulo3 = 2'd1;
      default:                       modulo3 = 2'd2;
    endcase
  endfunction

  logic [4:0]   read_pointer;
  logic [1:0]   read_third;
  logic [7:0]   read_wrapped;
  logic [3:0]   read_word;
  logic [3:0]   read_next;
  logic [63:0]  read_lanes;
  logic [127:0] read_twice;
  logic [63:0]  read_bytes;

  assign read_word = {read_third, read_pointer[4:3]};
  assign read_next = (read_word == 4'd11) ? 4'd0 : read_word + 4'd1;

  assign read_wrapped = (8'd1 << read_pointer[2:0]) - 8'd1;

  // Each byte lane reads its own word, the next one for lanes below the
  // offset, so one word mux serves the unaligned read
  for (genvar lane = 0; lane < 8; lane++) begin : g_read_lane
    logic [3:0] lane_word;

    assign lane_word               = read_wrapped[lane] ? read_next : read_word;
    assign read_lanes[8*lane +: 8] = store_word[lane_word][8*lane +: 8];
  end

  assign read_twice = {read_lanes, read_lanes};
  assign read_bytes = 64'(read_twice >> (8 * read_pointer[2:0]));

  // Event buffer, two entries, so the extender's commit never waits on the
  // sequencer's decisions within a cycle
  logic        buffer_end [2];
  logic [11:0] buffer_position [2];
  logic [11:0] buffer_distance [2];
  logic [12:0] buffer_length [2];
  logic [12:0] buffer_finish [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic        next_valid;
  logic        next_end;
  logic [11:0] next_position;
  logic [11:0] next_distance;
  logic [12:0] next_length;
  logic [12:0] next_finish;

  assign event_ready   = buffer_count != 2'd2;
  assign buffer_push   = event_valid & event_ready;
  assign next_valid    = buffer_count != 2'd0;
  assign next_end      = buffer_end[buffer_read];
  assign next_position = buffer_position[buffer_read];
  assign next_distance = buffer_distance[buffer_read];
  assign next_length   = buffer_length[buffer_read];
  assign next_finish   = buffer_finish[buffer_read];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write ^ buffer_push;
      buffer_read  <= buffer_read ^ buffer_pop;
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_end[buffer_write]      <= event_end;
      buffer_position[buffer_write] <= event_position;
      buffer_distance[buffer_write] <= event_distance;
      buffer_length[buffer_write]   <= event_length;
      buffer_finish[buffer_write]   <= {1'b0, event_position} + event_length;
    end
  end

  // Sequencer
  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_LITERALS = 3'd1;
  localparam logic [2:0] STATE_WAIT_END = 3'd2;
  localparam logic [2:0] STATE_MATCH    = 3'd3;
  localparam logic [2:0] STATE_EOS      = 3'd4;
  localparam logic [2:0] STATE_DONE     = 3'd5;

  logic        flow;
  logic [2:0]  state;
  logic [2:0]  state_after_literals;
  logic [12:0] literal_start;
  logic [12:0] literal_start_read;
  logic [1:0]  literal_start_third;
  logic [12:0] event_start;
  logic [1:0]  event_third;
  logic [6:0]  literals_left;
  logic [1:0]  match_literals;
  logic [23:0] held_literals;
  logic [11:0] match_distance;
  logic [12:0] match_length;
  logic        previous_valid;
  logic [11:0] previous_distance;

  logic [13:0] chunk_limit;
  logic        chunk_due;
  logic [12:0] event_literals;
  logic [12:0] final_literals;

  // A buffered event lies before every position the extender still holds.
  // The position is registered, one cycle late, which only delays a chunk.
  // An event is taken only once the register holds its own position, so
  // that any chunk in front of it has been seen.
  // The chunk check and the literal counts are registered as well. They are
  // used only in STATE_IDLE, and literal_start never changes in a cycle that
  // ends in STATE_IDLE, so the registered values are exact there.
  logic        lead_at_end;
  logic [12:0] lead_position;
  logic        next_settled;
  logic        final_settled;

  assign lead_position = next_valid ? {1'b0, next_position} : decided_position;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lead_at_end    <= 1'b0;
      chunk_due      <= 1'b0;
      next_settled   <= 1'b0;
    end else begin
      lead_at_end    <= lead_position[12];
      chunk_due      <= {1'b0, lead_position} >= chunk_limit;
      next_settled   <= next_valid & ~buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    event_literals <= {1'b0, next_position} - literal_start;
    final_literals <= 13'd4096 - literal_start;
  end

  assign final_settled = parse_finished & lead_at_end;

  assign chunk_limit = {1'b0, literal_start} + 14'd64;
  assign buffer_pop     = flow & next_valid &
                          (((state == STATE_IDLE) & ~chunk_due & next_settled) | (state == STATE_WAIT_END));

  // Item requests: literal opcodes, literal bytes, matches and the end of stream
  logic        request_valid;
  logic        request_match;
  logic [15:0] request_head;
  logic [1:0]  request_head_length;
  logic [3:0]  request_literals;
  logic        request_final;
  logic        store_read;
  logic        literal_load;

  always_comb begin
    request_valid       = 1'b0;
    request_match       = 1'b0;
    request_head        = '0;
    request_head_length = 2'd0;
    request_literals    = 4'd0;
    request_final       = 1'b0;
    store_read          = 1'b0;
    literal_load        = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (chunk_due) begin
          request_valid       = 1'b1;
          request_head        = {8'd48, LITERAL_OPCODE};
          request_head_length = 2'd2;
        end else if (next_valid & next_settled) begin
          if (event_literals >= 13'd16) begin
            request_valid       = 1'b1;
            request_head        = {8'(event_literals - 13'd16), LITERAL_OPCODE};
            request_head_length = 2'd2;
          end else if (event_literals >= 13'd4) begin
            request_valid       = 1'b1;
            request_head        = {8'd0, LITERAL_OPCODE | {4'd0, event_literals[3:0]}};
            request_head_length = 2'd1;
          end else if (event_literals != 13'd0) begin
            literal_load = 1'b1;
          end
        end else if (~next_valid & final_settled) begin
          if (final_literals >= 13'd16) begin
            request_valid       = 1'b1;
            request_head        = {8'(final_literals - 13'd16), LITERAL_OPCODE};
            request_head_length = 2'd2;
          end else if (final_literals != 13'd0) begin
            request_valid       = 1'b1;
            request_head        = {8'd0, LITERAL_OPCODE | {4'd0, final_literals[3:0]}};
            request_head_length = 2'd1;
          end
        end
      end
      STATE_LITERALS: begin
        request_valid    = 1'b1;
        request_literals = (literals_left > 7'd8) ? 4'd8 : literals_left[3:0];
        store_read       = 1'b1;
      end
      STATE_MATCH: begin
        request_valid    = 1'b1;
        request_match    = 1'b1;
        request_literals = {2'd0, match_literals};
      end
      STATE_EOS: begin
        request_valid       = 1'b1;
        request_head        = {8'd0, EOS_OPCODE};
        request_head_length = 2'd1;
        request_final       = 1'b1;
      end
      default: begin
      end
    endcase
  end

  function automatic logic [1:0] third_after(input logic [1:0] third);
    third_after = (third == 2'd2) ? 2'd0 : third + 2'd1;
  endfunction

  assign event_start = next_end ? next_finish : {1'b0, next_position};
  assign event_third = modulo3(event_start[12:5]);

  // Outside a literal run the read pointer follows literal_start, so the
  // store read needs no state select.
  assign read_pointer = literal_start_read[4:0];

  // Up to three literals that go after the match opcode are kept here, so the
  // store may move on while the match is still being extended.
  always_ff @(posedge clk) begin
    if (flow & literal_load) begin
      held_literals <= read_bytes[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state               <= STATE_IDLE;
      literal_start       <= '0;
      literal_start_read  <= '0;
      literal_start_third <= '0;
      read_third          <= '0;
      previous_valid      <= 1'b0;
    end else if (flow) begin
      case (state)
        STATE_IDLE: begin
          if (chunk_due) begin
            literals_left        <= 7'd64;
            literal_start        <= literal_start + 13'd64;
            literal_start_third  <= third_after(third_after(literal_start_third));
            state_after_literals <= STATE_IDLE;
            state                <= STATE_LITERALS;
          end else if (next_valid & next_settled) begin
            match_distance      <= next_distance;
            match_length        <= next_length;
            literal_start       <= event_start;
            literal_start_third <= event_third;
            if (event_literals >= 13'd4) begin
              literals_left        <= event_literals[6:0];
              match_literals       <= 2'd0;
              state_after_literals <= next_end ? STATE_MATCH : STATE_WAIT_END;
              state                <= STATE_LITERALS;
            end else begin
              literal_start_read <= event_start;
              read_third         <= event_third;
              match_literals     <= event_literals[1:0];
              state              <= next_end ? STATE_MATCH : STATE_WAIT_END;
            end
          end else if (~next_valid & final_settled) begin
            literal_start       <= 13'd4096;
            literal_start_third <= 2'd2;
            if (final_literals != 13'd0) begin
              literals_left        <= final_literals[6:0];
              state_after_literals <= STATE_EOS;
              state                <= STATE_LITERALS;
            end else begin
              state <= STATE_EOS;
            end
          end
        end
        STATE_LITERALS: begin
          literal_start_read <= literal_start_read + 13'd8;
          read_third         <= (&literal_start_read[4:3]) ? third_after(read_third) : read_third;
          literals_left      <= literals_left - 7'd8;
          if (literals_left <= 7'd8) begin
            literal_start_read <= literal_start;
            read_third         <= literal_start_third;
            state              <= state_after_literals;
          end
        end
        STATE_WAIT_END: begin
          if (next_valid) begin
            match_length        <= next_length;
            literal_start       <= next_finish;
            literal_start_third <= modulo3(next_finish[12:5]);
            literal_start_read  <= next_finish;
            read_third          <= modulo3(next_finish[12:5]);
            state               <= STATE_MATCH;
          end
        end
        STATE_MATCH: begin
          previous_valid    <= 1'b1;
          previous_distance <= match_distance;
          state             <= STATE_IDLE;
        end
        STATE_EOS: begin
          state <= STATE_DONE;
        end
        default: begin
        end
      endcase
    end
  end

  // Store protection: the stream may overwrite a slot only when the byte it
  // holds is no longer needed. Bytes behind a started match are dead, which
  // lets the stream run on while a long match waits for input. Once the end
  // of the match is buffered the extender may already have started the next
  // one, so its bound is used only while the buffer is empty.
  logic [12:0] keep_from;

  always_comb begin
    case (state)
      STATE_LITERALS: keep_from = literal_start_read;
      STATE_WAIT_END: keep_from = next_valid ? literal_start : match_bound;
      default:        keep_from = literal_start;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      store_block <= 1'b0;
    end else begin
      store_block <= ({1'b0, stream_position} + 14'd3) >= ({1'b0, keep_from} + 14'd96);
    end
  end

  // Opcode stage: the cost selector works on the sequencer registers, which
  // hold the match for the whole STATE_MATCH cycle, so only its result is
  // registered and the compose stage starts from flops.
  logic [23:0] first_opcode;
  logic [1:0]  first_length;
  logic [12:0] first_continuation;

  lzc_cost_selector u_cost_selector (
    .literal_count     (match_literals),
    .distance          (match_distance),
    .length            (match_length),
    .previous_valid    (previous_valid),
    .previous_distance (previous_distance),
    .opcode            (first_opcode),
    .opcode_length     (first_length),
    .continuation      (first_continuation)
  );

  logic        select_valid;
  logic [23:0] select_head;
  logic [1:0]  select_head_length;
  logic [3:0]  select_literals;
  logic [63:0] select_literal_data;
  logic        select_final;
  logic [12:0] select_continuation;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      select_valid <= 1'b0;
    end else if (flow) begin
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      select_head         <= request_match ? first_opcode : {8'd0, request_head};
      select_head_length  <= request_match ? first_length : request_head_length;
      select_literals     <= request_literals;
      select_literal_data <= store_read ? read_bytes : {40'd0, held_literals};
      select_final        <= request_final;
      select_continuation <= request_match ? first_continuation : 13'd0;
    end
  end

  // Compose stage
  logic        item_valid;
  logic [23:0] item_head;
  logic [1:0]  item_head_length;
  logic [3:0]  item_literals;
  logic [63:0] item_literal_data;
  logic        item_final;
  logic [12:0] item_continuation;
  logic        item_pieces;
  logic        item_more;

  // Continuation pieces: the first one rides with the match opcode, any more
  // follow one per cycle while the stages before this one wait.
  logic [12:0] piece_size;
  logic [12:0] piece_left;
  logic [15:0] piece_opcode;
  logic [1:0]  piece_length;

  always_comb begin
    piece_size = item_continuation;
    if (item_continuation > 13'd271) begin
      piece_size = (item_continuation >= 13'd275) ? 13'd271 : item_continuation - 13'd4;
    end
    piece_left = item_continuation - piece_size;
    if (item_continuation == 13'd0) begin
      piece_opcode = '0;
      piece_length = 2'd0;
    end else if (item_continuation <= 13'd15) begin
      piece_opcode = {8'd0, MATCH_OPCODE | {4'd0, item_continuation[3:0]}};
      piece_length = 2'd1;
    end else begin
      piece_opcode = {8'(piece_size - 13'd16), MATCH_OPCODE};
      piece_length = 2'd2;
    end
  end

  assign item_more = item_continuation > 13'd271;
  assign flow      = advance & ~(item_valid & item_more);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      item_valid  <= 1'b0;
      item_pieces <= 1'b0;
    end else if (advance) begin
      if (item_valid & item_more) begin
        item_pieces <= 1'b1;
      end else begin
        item_valid  <= select_valid;
        item_pieces <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (item_valid & item_more) begin
        item_continuation <= piece_left;
      end else begin
        item_head         <= select_head;
        item_head_length  <= select_head_length;
        item_literals     <= select_literals;
        item_literal_data <= select_literal_data;
        item_final        <= select_final;
        item_continuation <= select_continuation;
      end
    end
  end

  logic [63:0] literal_mask;
  logic [63:0] composed;
  logic [3:0]  composed_length;
  logic [3:0]  tail_offset;

  for (genvar j = 0; j < 8; j++) begin : g_literal_mask
    assign literal_mask[8*j +: 8] = {8{4'(j) < item_literals}};
  end

  assign tail_offset = {2'd0, item_head_length} + item_literals;

  always_comb begin
    if (item_pieces) begin
      composed        = {48'd0, piece_opcode};
      composed_length = {2'd0, piece_length};
    end else begin
      composed        = {40'd0, item_head} |
                        ((item_literal_data & literal_mask) << (8 * item_head_length)) |
                        ({48'd0, piece_opcode} << (8 * tail_offset));
      composed_length = item_final ? 4'd8 : tail_offset + {2'd0, piece_length};
    end
  end

  // Word assembly
  logic         pack_valid;
  logic [63:0]  pack_bytes;
  logic [3:0]   pack_length;
  logic         pack_final;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pack_valid <= 1'b0;
    end else if (advance) begin
      pack_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pack_bytes  <= composed;
      pack_length <= composed_length;
      pack_final  <= item_final;
    end
  end

  logic [63:0]  pending;
  logic [2:0]   pending_count;
  logic         flush_pending;
  logic [127:0] joined;
  logic [4:0]   joined_count;
  logic         word_push;
  logic [63:0]  word_data;
  logic         word_final;
  logic [13:0]  stream_bytes;
  logic [9:0]   word_count;
  logic         words_full;
  logic         last_pushed;

  assign joined       = {64'd0, pending} | ({64'd0, pack_bytes} << (8 * pending_count));
  assign joined_count = {2'd0, pending_count} + {1'b0, pack_length};

  always_comb begin
    word_push  = 1'b0;
    word_data  = joined[63:0];
    word_final = 1'b0;
    if (flush_pending) begin
      word_push  = 1'b1;
      word_data  = pending;
      word_final = 1'b1;
    end else if (pack_valid & (joined_count >= 5'd8)) begin
      word_push  = 1'b1;
      word_final = pack_final & (joined_count == 5'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending       <= '0;
      pending_count <= '0;
      flush_pending <= 1'b0;
      stream_bytes  <= '0;
      word_count    <= '0;
      words_full    <= 1'b0;
      last_pushed   <= 1'b0;
    end else if (advance) begin
      if (flush_pending) begin
        pending_count <= '0;
        flush_pending <= 1'b0;
      end else if (pack_valid) begin
        stream_bytes <= stream_bytes + {10'd0, pack_length};
        if (joined_count >= 5'd8) begin
          pending       <= joined[127:64];
          pending_count <= 3'(joined_count - 5'd8);
          flush_pending <= pack_final & (joined_count != 5'd8);
        end else begin
          pending       <= joined[63:0];
          pending_count <= joined_count[2:0];
        end
      end
      if (word_push) begin
        word_count <= word_count + 10'd1;
        words_full <= words_full | (word_count == 10'd511);
      end
      if (word_push & word_final) begin
        last_pushed <= 1'b1;
      end
    end
  end

  // Output queue, two words; dst comes straight from its flops
  logic [63:0] queue_data [2];
  logic [1:0]  queue_last;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  queue_count_next;

  assign queue_push       = advance & word_push & ~words_full;
  assign queue_pop        = dst_valid & dst_ready;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= '0;
      advance     <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      advance     <= queue_count_next <= 2'd1;
    end
  end

  // Entry 0 is the head; entry 1 moves down when the head leaves
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_last[0] <= queue_last[1];
    end
    if (queue_push) begin
      if (queue_count - {1'b0, queue_pop} == 2'd0) begin
        queue_data[0] <= word_data;
        queue_last[0] <= word_final | (word_count == 10'd511);
      end else begin
        queue_data[1] <= word_data;
        queue_last[1] <= word_final | (word_count == 10'd511);
      end
    end
  end

  assign output_hold = ~advance;
  assign dst_valid   = queue_count != 2'd0;
  assign dst_data    = queue_data[0];
  assign dst_last    = queue_last[0];

  // Completion
  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done      <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      done <= 1'b0;
      if (last_pushed & (queue_count == 2'd0) & ~done_sent) begin
        done      <= 1'b1;
        done_sent <= 1'b1;
      end
    end
  end

  assign done_status = (stream_bytes >= 14'd4096) ? 3'd1 : 3'd0;
  assign done_length = (stream_bytes >= 14'd4096) ? 13'd4096 : stream_bytes[12:0];

endmodule
