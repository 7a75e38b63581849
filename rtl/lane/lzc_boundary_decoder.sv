// Boundary decoder of the expand engine. Input words collect in a seven-word buffer, and two
// table stages work out, at every buffer byte, the group of up to DECODE_OPS opcodes that fits
// in the 16 bytes from it, a short literal opcode counted with its bytes. The opcode pointer
// loop then only picks its own group among 24 positions, and a long literal run takes the rest
// of its window and streams on at up to 16 bytes a cycle. A decode stage turns each group into
// up to DECODE_OPS + 1 pieces.

module lzc_boundary_decoder #(
  parameter int DECODE_OPS  = 2,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [12:0]                   length,
  input  logic                          src_valid,
  output logic                          src_ready,
  input  logic [63:0]                   src_data,
  input  logic                          stop_decode,
  input  logic [4:0]                    queue_count,
  output logic [DECODE_OPS:0]           piece_slot,
  output logic [DECODE_OPS:0]           piece_valid,
  output logic [(DECODE_OPS+1)*96-1:0]  piece,
  output logic                          input_done
);

  localparam int K      = DECODE_OPS;
  localparam int PIECES = DECODE_OPS + 1;
  localparam int GROUPS = 24;
  localparam int REACH  = GROUPS + 16;

  // The bytes of the last group stay in the buffer until the next shift, and
  // a 16-byte group needs two more words behind it for the table stages. With
  // six words the buffer turned away an input word every few such groups.
  localparam int WORDS  = 7;
  localparam int BYTES  = 8 * WORDS;

  localparam logic [1:0] TERM_NONE  = 2'd0;
  localparam logic [1:0] TERM_RUN   = 2'd1;
  localparam logic [1:0] TERM_END   = 2'd2;
  localparam logic [1:0] TERM_ERROR = 2'd3;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // Input buffer
  logic [7:0]  buffer [BYTES];
  logic [2:0]  words;
  logic [4:0]  pointer;
  logic [1:0]  shift;
  logic [1:0]  view_shift;
  logic [1:0]  view_shift_n;
  logic [2:0]  table_select;
  logic [12:0] input_left;
  logic [9:0]  words_left;
  logic        stopped;
  logic        take;

  // The pointer register feeds only the group select. Copies of its word bits
  // drive the wide buffer and table shifts, to keep that fanout off the loop.
  // Synthesis merges registers that hold the same value, so each copy holds it
  // in its own code: the buffer's copy inverted, the table's one-hot.
  assign shift      = pointer[4:3];
  assign view_shift = ~view_shift_n;
  assign take       = src_valid && src_ready;
  assign input_done = words_left == 10'd0;

  // Buffer after this cycle's shift, without the word arriving now
  logic [7:0]  view [BYTES];
  logic [12:0] left_after;
  logic [5:0]  view_present;

  always_comb begin
    for (int q = 0; q < BYTES; q++) begin
      view[q] = buffer[q];
      if (view_shift == 2'd1) begin
        view[q] = (q + 8 < BYTES) ? buffer[(q + 8) % BYTES] : 8'd0;
      end else if (view_shift == 2'd2) begin
        view[q] = (q + 16 < BYTES) ? buffer[(q + 16) % BYTES] : 8'd0;
      end
    end
    left_after   = (input_left > 13'(8 * 32'(view_shift))) ? input_left - 13'(8 * 32'(view_shift)) : 13'd0;
    view_present = 6'(words - 3'(view_shift)) << 3;
  end

  // Opcode at every position
  // Opcodes are decoded from the buffer before its shift, and the results are
  // shifted on their way into the table, so the wide shift is off this path.
  // The input end is held to 127 bytes, not 63, because a literal opcode late
  // in the buffer ends as far as byte 71, and a cap below that read as an
  // opcode past the input end.
  logic [5:0] buffer_present;
  logic [6:0] buffer_end;
  logic       first_ready [BYTES];
  logic [1:0] first_term  [BYTES];
  logic [4:0] first_size  [BYTES];

  assign buffer_present = 6'(words) << 3;

  for (genvar q = 0; q < BYTES; q++) begin : g_first
    logic [7:0] code;
    logic [4:0] size;
    logic [1:0] term;
    logic       known;
    logic       past_end;
    logic       past_present;

    always_comb begin
      code  = buffer[q];
      term  = TERM_NONE;
      known = 1'b1;
      if (code == 8'hF0) begin
        size = 5'd2;
      end else if (code > 8'hF0) begin
        size = 5'd1;
      end else if (code == 8'hE0) begin
        size = 5'd2;
        term = TERM_RUN;
      end else if (code > 8'hE0) begin
        size = 5'd1 + 5'(code[3:0]);
      end else if ((code[7:4] == 4'hD) || (code[7:4] == 4'h7)) begin
        size  = 5'd1;
        known = 1'b0;
      end else if (code[7:5] == 3'b101) begin
        size = 5'd3 + 5'(code[4:3]);
      end else if (code[2:0] == 3'd7) begin
        size = 5'd3 + 5'(code[7:6]);
      end else if (code[2:0] == 3'd6) begin
        size = 5'd1 + 5'(code[7:6]);
        if (code == 8'h06) begin
          term = TERM_END;
        end else if (code < 8'h40 && code != 8'h0E && code != 8'h16) begin
          known = 1'b0;
        end
      end else begin
        size = 5'd2 + 5'(code[7:6]);
      end

      // Opcode end against the input end and the bytes present
      past_end     = 7'(q) + 7'(size) > buffer_end;
      past_present = 7'(q) + 7'(size) > 7'(buffer_present);

      if (7'(q) >= buffer_end) begin
        first_ready[q] = 1'b1;
        first_term[q]  = TERM_ERROR;
        first_size[q]  = 5'd1;
      end else if (6'(q) >= buffer_present) begin
        first_ready[q] = 1'b0;
        first_term[q]  = TERM_NONE;
        first_size[q]  = 5'd1;
      end else if (!known || (term != TERM_END && past_end)) begin
        first_ready[q] = 1'b1;
        first_term[q]  = TERM_ERROR;
        first_size[q]  = 5'd1;
      end else if (term != TERM_END && past_present) begin
        first_ready[q] = 1'b0;
        first_term[q]  = TERM_NONE;
        first_size[q]  = 5'd1;
      end else begin
        first_ready[q] = 1'b1;
        first_term[q]  = term;
        first_size[q]  = (term == TERM_END) ? 5'd1 : size;
      end
    end
  end

  // Table stage: each opcode
  // An entry that waits for bytes is worked out again every cycle, and a ready
  // entry never changes, so entries simply move down with the buffer shift.
  // The table covers the whole buffer, so that after a shift of two words the
  // second opcode of a group at byte 23 is still in it.
  logic       one_ready [BYTES];
  logic [1:0] one_term  [BYTES];
  logic [4:0] one_size  [BYTES];

  always_ff @(posedge clk) begin
    for (int q = 0; q < BYTES; q++) begin
      one_ready[q] <= 1'b0;
      one_term[q]  <= TERM_NONE;
      one_size[q]  <= 5'd1;
      for (int step = 0; step < 3; step++) begin
        if (view_shift == 2'(step) && q + 8 * step < BYTES) begin
          one_ready[q] <= first_ready[(q + 8 * step) % BYTES] && !start;
          one_term[q]  <= first_term[(q + 8 * step) % BYTES];
          one_size[q]  <= first_size[(q + 8 * step) % BYTES];
        end
      end
    end
  end

  // Table entries after this cycle's shift
  logic       shifted_ready [REACH];
  logic [1:0] shifted_term  [REACH];
  logic [4:0] shifted_size  [REACH];

  always_comb begin
    for (int q = 0; q < REACH; q++) begin
      shifted_ready[q] = 1'b0;
      shifted_term[q]  = TERM_NONE;
      shifted_size[q]  = 5'd1;
      for (int step = 0; step < 3; step++) begin
        if (table_select[step] && q + 8 * step < BYTES) begin
          shifted_ready[q] = one_ready[(q + 8 * step) % BYTES];
          shifted_term[q]  = one_term[(q + 8 * step) % BYTES];
          shifted_size[q]  = one_size[(q + 8 * step) % BYTES];
        end
      end
    end
  end

  // Pair table, for groups of more than two opcodes
  // A pair longer than 16 bytes never fits a group and is held as 31. Two
  // opcodes are taken straight from the table above.
  logic       shifted_ready2 [REACH];
  logic [1:0] shifted_term2  [REACH];
  logic [4:0] shifted_size2  [REACH];

  if (K > 2) begin : g_pairs
    logic       two_ready  [BYTES];
    logic [1:0] two_term   [BYTES];
    logic [4:0] two_size   [BYTES];
    logic       pair_ready [BYTES];
    logic [1:0] pair_term  [BYTES];
    logic [4:0] pair_size  [BYTES];

    always_comb begin
      for (int q = 0; q < BYTES; q++) begin
        logic       second_ready;
        logic [1:0] second_term;
        logic [4:0] second_size;
        logic [5:0] total;
        second_ready = 1'b0;
        second_term  = TERM_NONE;
        second_size  = 5'd1;
        for (int step = 1; step <= 6; step++) begin
          if (first_size[q] == 5'(step) && q + step < BYTES) begin
            second_ready = first_ready[(q + step) % BYTES];
            second_term  = first_term[(q + step) % BYTES];
            second_size  = first_size[(q + step) % BYTES];
          end
        end
        total         = 6'(first_size[q]) + 6'(second_size);
        pair_ready[q] = first_ready[q] && (first_term[q] == TERM_NONE) && (first_size[q] <= 5'd6) && second_ready;
        pair_term[q]  = second_term;
        pair_size[q]  = (total > 6'd16) ? 5'd31 : total[4:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < BYTES; q++) begin
        two_ready[q] <= 1'b0;
        two_term[q]  <= TERM_NONE;
        two_size[q]  <= 5'd2;
        for (int step = 0; step < 3; step++) begin
          if (view_shift == 2'(step) && q + 8 * step < BYTES) begin
            two_ready[q] <= pair_ready[(q + 8 * step) % BYTES] && !start;
            two_term[q]  <= pair_term[(q + 8 * step) % BYTES];
            two_size[q]  <= pair_size[(q + 8 * step) % BYTES];
          end
        end
      end
    end

    always_comb begin
      for (int q = 0; q < REACH; q++) begin
        shifted_ready2[q] = 1'b0;
        shifted_term2[q]  = TERM_NONE;
        shifted_size2[q]  = 5'd2;
        for (int step = 0; step < 3; step++) begin
          if (table_select[step] && q + 8 * step < BYTES) begin
            shifted_ready2[q] = two_ready[(q + 8 * step) % BYTES];
            shifted_term2[q]  = two_term[(q + 8 * step) % BYTES];
            shifted_size2[q]  = two_size[(q + 8 * step) % BYTES];
          end
        end
      end
    end
  end else begin : g_no_pairs
    always_comb begin
      for (int q = 0; q < REACH; q++) begin
        shifted_ready2[q] = 1'b0;
        shifted_term2[q]  = TERM_NONE;
        shifted_size2[q]  = 5'd2;
      end
    end
  end

  // Group stage
  // A group that ends in a long literal run goes on to the end of its window,
  // or to the last byte present, and its run continues from there.
  // With two opcodes the second sits at most 6 bytes on, and its offset is
  // only used when the group holds both, so 3 bits of it are kept.
  localparam int OFFSET_BITS = (K > 2) ? 5 : 3;

  logic [2:0]             group_count  [GROUPS];
  logic [2:0]             group_slots  [GROUPS];
  logic [5:0]             group_next   [GROUPS];
  logic [1:0]             group_term   [GROUPS];
  logic [OFFSET_BITS-1:0] group_offset [GROUPS][1:K-1];

  for (genvar p = 0; p < GROUPS; p++) begin : g_group
    logic       second_ready;
    logic [1:0] second_term;
    logic [4:0] second_size;
    logic       third_ready;
    logic [1:0] third_term;
    logic [4:0] third_size;
    logic       third_ready2;
    logic [1:0] third_term2;
    logic [4:0] third_size2;
    logic       third_inside;
    logic       fifth_ready;
    logic [1:0] fifth_term;
    logic [4:0] fifth_size;
    logic       fifth_ready2;
    logic [1:0] fifth_term2;
    logic [4:0] fifth_size2;
    logic       fifth_inside;
    logic [5:0] offset [7];
    logic       ready  [7];
    logic [1:0] term   [7];
    logic [2:0] count;
    logic [5:0] run_end;
    logic       extra_first;
    logic       extra_second;
    logic       extra;

    // Third opcode sits 2 to 16 bytes on
    always_comb begin
      third_inside = 1'b0;
      third_ready  = 1'b0;
      third_term   = TERM_NONE;
      third_size   = 5'd1;
      third_ready2 = 1'b0;
      third_term2  = TERM_NONE;
      third_size2  = 5'd2;
      if (K > 2) begin
        for (int step = 2; step <= 16; step++) begin
          if (shifted_size2[p] == 5'(step) && p + step < REACH) begin
            third_inside = 1'b1;
            third_ready  = shifted_ready[(p + step) % REACH];
            third_term   = shifted_term[(p + step) % REACH];
            third_size   = shifted_size[(p + step) % REACH];
            third_ready2 = shifted_ready2[(p + step) % REACH];
            third_term2  = shifted_term2[(p + step) % REACH];
            third_size2  = shifted_size2[(p + step) % REACH];
          end
        end
      end

      offset[1] = 6'(shifted_size[p]);
      ready[1]  = shifted_ready[p];
      term[1]   = shifted_term[p];

      // Second opcode sits 1 to 6 bytes on
      // A literal opcode of more than 5 bytes is never the first of two, which
      // keeps this select at six ways. In a run of records the match of each
      // then pairs with the literal opcode of the next.
      if (K > 2) begin
        offset[2] = 6'(shifted_size2[p]);
        ready[2]  = shifted_ready2[p];
        term[2]   = shifted_term2[p];
      end else begin
        second_ready = 1'b0;
        second_term  = TERM_NONE;
        second_size  = 5'd1;
        for (int step = 1; step <= 6; step++) begin
          if (shifted_size[p] == 5'(step) && p + step < REACH) begin
            second_ready = shifted_ready[(p + step) % REACH];
            second_term  = shifted_term[(p + step) % REACH];
            second_size  = shifted_size[(p + step) % REACH];
          end
        end
        offset[2] = 6'(shifted_size[p]) + 6'(second_size);
        ready[2]  = ready[1] && (term[1] == TERM_NONE) && (shifted_size[p] <= 5'd6) && second_ready;
        term[2]   = second_term;
      end

      if (third_inside) begin
        offset[3] = 6'(shifted_size2[p]) + 6'(third_size);
        ready[3]  = ready[2] && (term[2] == TERM_NONE) && third_ready;
        term[3]   = third_term;
        offset[4] = 6'(shifted_size2[p]) + 6'(third_size2);
        ready[4]  = ready[2] && (term[2] == TERM_NONE) && third_ready2;
        term[4]   = third_term2;
      end else begin
        offset[3] = 6'd63;
        ready[3]  = 1'b0;
        term[3]   = TERM_NONE;
        offset[4] = 6'd63;
        ready[4]  = 1'b0;
        term[4]   = TERM_NONE;
      end

      // Fifth opcode sits 4 to 16 bytes on
      fifth_inside = 1'b0;
      fifth_ready  = 1'b0;
      fifth_term   = TERM_NONE;
      fifth_size   = 5'd1;
      fifth_ready2 = 1'b0;
      fifth_term2  = TERM_NONE;
      fifth_size2  = 5'd2;
      if (K > 4) begin
        for (int step = 4; step <= 16; step++) begin
          if (offset[4] == 6'(step) && p + step < REACH) begin
            fifth_inside = 1'b1;
            fifth_ready  = shifted_ready[(p + step) % REACH];
            fifth_term   = shifted_term[(p + step) % REACH];
            fifth_size   = shifted_size[(p + step) % REACH];
            fifth_ready2 = shifted_ready2[(p + step) % REACH];
            fifth_term2  = shifted_term2[(p + step) % REACH];
            fifth_size2  = shifted_size2[(p + step) % REACH];
          end
        end
      end
      if (fifth_inside) begin
        offset[5] = offset[4] + 6'(fifth_size);
        ready[5]  = ready[4] && (term[4] == TERM_NONE) && fifth_ready;
        term[5]   = fifth_term;
        offset[6] = offset[4] + 6'(fifth_size2);
        ready[6]  = ready[4] && (term[4] == TERM_NONE) && fifth_ready2;
        term[6]   = fifth_term2;
      end else begin
        offset[5] = 6'd63;
        ready[5]  = 1'b0;
        term[5]   = TERM_NONE;
        offset[6] = 6'd63;
        ready[6]  = 1'b0;
        term[6]   = TERM_NONE;
      end

      // Largest group that is ready and fits in 16 bytes
      count = 3'd0;
      for (int c = 1; c <= K; c++) begin
        if (ready[c] && offset[c] <= 6'd16) begin
          count = 3'(c);
        end
      end
      run_end = (6'(p + 16) <= view_present) ? 6'(p + 16) : view_present;

      // A group writes a piece more than its opcodes when one of its literal
      // opcodes brings more than 8 literals, or its run more than 8 bytes of the
      // window. Such a literal opcode takes 10 bytes or more, so one fits in a
      // window, and never beside a run of more than 8 bytes. With more than two
      // opcodes any of them may be that literal opcode: a group that spans 10
      // bytes ahead of its run opcode (2 bytes), or 10 bytes in all, reserves
      // the piece. With two opcodes only the second can be, and the run opcode
      // is 2 bytes, so the run test needs no offset adder, and both outcomes are
      // formed ahead of the count.
      if (K == 2) begin
        if (term[1] == TERM_RUN) begin
          extra_first = view_present > 6'(p + 10);
        end else begin
          extra_first = shifted_size[p] >= 5'd10;
        end
        if (second_term == TERM_RUN) begin
          extra_second = (shifted_size[p] < 5'd6) && (view_present > 6'(p + 10) + 6'(shifted_size[p]));
        end else begin
          extra_second = second_size >= 5'd10;
        end
        extra = (count == 3'd2) ? extra_second : ((count == 3'd1) && extra_first);
      end else if (count == 3'd0) begin
        extra = 1'b0;
      end else if (term[count] == TERM_RUN) begin
        extra = (run_end - 6'(p) - offset[count] > 6'd8) || (offset[count] >= 6'd12);
      end else begin
        extra = offset[count] >= 6'd10;
      end
    end

    always_ff @(posedge clk) begin
      group_count[p] <= start ? 3'd0 : count;
      group_slots[p] <= start ? 3'd0 : count + 3'(extra);
      if (count != 3'd0 && term[count] == TERM_RUN) begin
        group_next[p] <= run_end;
      end else begin
        group_next[p] <= 6'(p) + ((count == 3'd0) ? 6'd0 : offset[count]);
      end
      group_term[p] <= term[(count == 3'd0) ? 3'd1 : count];
      for (int i = 1; i < K; i++) begin
        group_offset[p][i] <= offset[i][OFFSET_BITS-1:0];
      end
    end
  end

  // Opcode pointer loop
  logic        run_mode;
  logic        run_load;
  logic [23:0] run_at;
  logic [8:0]  run_left;
  logic [8:0]  run_length;
  logic [7:0]  run_next;
  logic [4:0]  run_taken;
  logic [4:0]  run_limit;
  logic [2:0]  chosen_count;
  logic [2:0]  chosen_slots;
  logic [5:0]  chosen_next;
  logic [1:0]  chosen_term;
  logic [4:0]  chosen_last;
  logic        room;
  logic        issue_group;
  logic        issue_run;
  logic        run_cut;
  logic [5:0]  present;
  logic [5:0]  run_space;
  logic [4:0]  chunk;
  logic [5:0]  pointer_after;
  logic [2:0]  decode_reserve;
  logic        decode_run;

  always_comb begin
    chosen_count = group_count[pointer];
    chosen_slots = group_slots[pointer];
    chosen_next  = group_next[pointer];
    chosen_term  = group_term[pointer];
    chosen_last  = 5'd0;
    for (int i = 1; i < K; i++) begin
      if (chosen_count == 3'(i + 1)) begin
        chosen_last = 5'(group_offset[pointer][i]);
      end
    end

    // In the cycle after a run issues, its length byte is read from the buffer,
    // to keep the lookup off the pointer loop. The cut check waits a cycle,
    // which is safe because a cut page fails anyway. The group took run_taken
    // of the run's bytes, never more than 14, and the run holds 16 or more.
    run_next = 8'd0;
    for (int q = 0; q < 24; q++) begin
      run_next = run_next | (run_at[q] ? buffer[q + 1] : 8'd0);
    end
    run_length = run_left;
    run_limit  = (run_left > 9'd16) ? 5'd16 : 5'(run_left);
    if (run_load) begin
      run_length = 9'(run_next) + 9'd16 - 9'(run_taken);
      run_limit  = (run_next >= 8'(run_taken)) ? 5'd16 : 5'd16 - run_taken + run_next[4:0];
    end

    // A group reserves its slots (opcodes and the extra piece) from the table,
    // so the room check adds no more than it did with opcodes alone
    room = (6'(queue_count) + 6'(decode_reserve) + 6'(run_mode ? 3'd2 : chosen_slots)) <=
           6'(QUEUE_DEPTH);

    present   = 6'(words) << 3;
    run_space = present - 6'(pointer);
    run_cut   = !run_load && (14'(pointer) + 14'(run_left) > 14'(input_left));
    chunk     = (run_space < 6'(run_limit)) ? 5'(run_space) : run_limit;

    issue_group = !stopped && !run_mode && (chosen_count != 3'd0) && room;
    issue_run   = !stopped && run_mode && room && (run_cut || (chunk != 5'd0));

    if (issue_group) begin
      pointer_after = chosen_next;
    end else if (issue_run && !run_cut) begin
      pointer_after = 6'(pointer) + 6'(chunk);
    end else begin
      pointer_after = 6'(pointer);
    end
  end

  // Decode stage registers
  // The group's 16 bytes are taken from the shifted buffer as the group issues.
  logic [7:0] window [16];
  logic       decode_valid;
  logic       decode_cut;
  logic [2:0] decode_count;
  logic [1:0] decode_term;
  logic [4:0] decode_chunk;
  logic [OFFSET_BITS-1:0] decode_offset [1:K-1];
  logic       decode_dead;
  logic       decode_failed;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      words          <= 3'd0;
      pointer        <= 5'd0;
      view_shift_n   <= 2'b11;
      table_select   <= 3'b001;
      input_left     <= length;
      buffer_end     <= (length > 13'd127) ? 7'd127 : length[6:0];
      words_left     <= 10'((14'(length) + 14'd7) >> 3);
      stopped        <= !rst_n;
      run_mode       <= 1'b0;
      run_load       <= 1'b0;
      run_left       <= 9'd0;
      src_ready      <= rst_n;
      decode_valid   <= 1'b0;
      decode_count   <= 3'd0;
      decode_reserve <= 3'd0;
      decode_run     <= 1'b0;
      decode_dead    <= 1'b0;
    end else begin
      logic [2:0] words_next;
      logic [9:0] left_next;
      logic       stopped_next;
      logic [4:0] pointer_next;

      stopped_next = stopped || stop_decode || decode_dead ||
                     (issue_group && (chosen_term == TERM_END || chosen_term == TERM_ERROR)) ||
                     (issue_run && run_cut);
      words_next   = words - 3'(view_shift) + 3'(take && !stopped);
      pointer_next = 5'(pointer_after - (6'(shift) << 3));
      left_next    = words_left - 10'(take);

      for (int w = 0; w < WORDS; w++) begin
        for (int b = 0; b < 8; b++) begin
          if (take && !stopped && (3'(w) == words - 3'(view_shift))) begin
            buffer[8*w + b] <= src_data[8*b +: 8];
          end else begin
            buffer[8*w + b] <= view[8*w + b];
          end
        end
      end

      words        <= words_next;
      words_left   <= left_next;
      input_left   <= left_after;
      buffer_end   <= (left_after > 13'd127) ? 7'd127 : left_after[6:0];
      pointer      <= pointer_next;
      view_shift_n <= ~pointer_next[4:3];
      table_select <= 3'b001 << pointer_next[4:3];
      stopped      <= stopped_next;
      src_ready    <= (left_next != 10'd0) && (stopped_next || words_next < 3'(WORDS));

      if (issue_group && chosen_term == TERM_RUN) begin
        run_mode <= 1'b1;
      end else if (issue_run) begin
        run_left <= run_length - 9'(chunk);
        if (run_length == 9'(chunk)) begin
          run_mode <= 1'b0;
        end
      end else if (run_load) begin
        run_left <= run_length;
      end

      run_load       <= issue_group && chosen_term == TERM_RUN;
      decode_valid   <= issue_group || issue_run;
      decode_count   <= issue_group ? chosen_count : 3'd0;
      decode_reserve <= issue_group ? chosen_slots : (issue_run ? 3'd2 : 3'd0);
      decode_run     <= issue_run;
      decode_dead    <= decode_dead || decode_failed;
    end
  end

  // The run opcode is read from the buffer in the cycle after it issues, to
  // keep the lookup off the pointer loop. Its place is kept one-hot and is
  // already in the shifted buffer.
  always_ff @(posedge clk) begin
    run_at     <= 24'd1 << (5'(pointer[2:0]) + chosen_last);
    run_taken  <= 5'(chosen_next - 6'(pointer) - 6'(chosen_last) - 6'd2);
    decode_cut <= run_cut;
    for (int i = 0; i < 16; i++) begin
      for (int step = 0; step < 8; step++) begin
        if (pointer[2:0] == 3'(step)) begin
          window[i] <= view[step + i];
        end
      end
    end
    decode_term  <= chosen_term;
    decode_chunk <= chunk;
    for (int i = 1; i < K; i++) begin
      decode_offset[i] <= group_offset[pointer][i];
    end
  end

  // Decode stage
  // Each opcode gives up to two pieces, a literal opcode's bytes in one or two
  // pieces of up to 8, and a match opcode one piece with its own literals. A
  // literal piece takes in the match opcode right after it when that opcode
  // has no literals of its own. The pieces are then packed from slot 0.
  logic         previous_known;
  logic [12:0]  previous_distance;
  logic         chain_known    [K+1];
  logic [12:0]  chain_distance [K+1];
  logic         part_valid     [2*K];
  logic         part_failed    [2*K];
  logic [1:0]   part_kind      [2*K];
  logic [3:0]   part_literals  [2*K];
  logic [4:0]   part_start     [2*K];
  logic [8:0]   part_match     [2*K];
  logic [12:0]  part_distance  [2*K];
  logic         slot_valid     [PIECES];
  logic         slot_failed    [PIECES];
  logic [1:0]   slot_kind      [PIECES];
  logic [3:0]   slot_literals  [PIECES];
  logic [4:0]   slot_start     [PIECES];
  logic [8:0]   slot_match     [PIECES];
  logic [12:0]  slot_distance  [PIECES];
  logic [63:0]  slot_data      [PIECES];

  always_comb begin
    chain_known[0]    = previous_known;
    chain_distance[0] = previous_distance;
    for (int i = 0; i < K; i++) begin
      logic [4:0]  at;
      logic [7:0]  code;
      logic [7:0]  operand1;
      logic [7:0]  operand2;
      logic [4:0]  size;
      logic [1:0]  literals;
      logic [15:0] far;
      logic        explicit;
      logic        uses_previous;
      logic        literal_run;
      logic [4:0]  run_count;
      logic [4:0]  run_start;
      logic        valid;
      logic        last;
      logic [8:0]  match;
      logic [12:0] distance;
      logic        failed;

      at       = (i == 0) ? 5'd0 : 5'(decode_offset[i]);
      code     = window[at[3:0]];
      operand1 = window[4'(at + 5'd1)];
      operand2 = window[4'(at + 5'd2)];
      valid    = 3'(i) < decode_count;
      last     = 3'(i + 1) == decode_count;

      size          = 5'd1;
      literals      = 2'd0;
      far           = 16'd0;
      explicit      = 1'b0;
      uses_previous = 1'b0;
      literal_run   = 1'b0;
      run_count     = 5'd0;
      run_start     = at + 5'd1;
      match         = 9'd0;

      if (code == 8'hF0) begin
        match         = 9'(operand1) + 9'd16;
        uses_previous = 1'b1;
      end else if (code > 8'hF0) begin
        match         = 9'(code[3:0]);
        uses_previous = 1'b1;
      end else if (code == 8'hE0) begin
        // Only the last opcode of a group is a long run, with the window's tail
        literal_run = 1'b1;
        run_count   = run_taken;
        run_start   = at + 5'd2;
      end else if (code > 8'hE0) begin
        literal_run = 1'b1;
        run_count   = 5'(code[3:0]);
      end else if (code[7:5] == 3'b101) begin
        size     = 5'd3;
        literals = code[4:3];
        match    = 9'({code[2:0], operand1[1:0]}) + 9'd3;
        far      = {2'b00, operand2, operand1[7:2]};
        explicit = 1'b1;
      end else if (code[2:0] == 3'd7) begin
        size     = 5'd3;
        literals = code[7:6];
        match    = 9'(code[5:3]) + 9'd3;
        far      = {operand2, operand1};
        explicit = 1'b1;
      end else if (code[2:0] == 3'd6) begin
        size          = 5'd1;
        literals      = code[7:6];
        match         = 9'(code[5:3]) + 9'd3;
        uses_previous = 1'b1;
        // A nop gives no piece
        if (code < 8'h40) begin
          match         = 9'd0;
          uses_previous = 1'b0;
        end
      end else begin
        size     = 5'd2;
        literals = code[7:6];
        match    = 9'(code[5:3]) + 9'd3;
        far      = {5'd0, code[2:0], operand1};
        explicit = 1'b1;
      end

      if (explicit) begin
        distance = (far > 16'd8191) ? 13'h1FFF : far[12:0];
      end else begin
        distance = chain_distance[i];
      end
      failed = valid && ((explicit && far == 16'd0) || (uses_previous && !chain_known[i]));

      part_valid[2*i]      = 1'b0;
      part_failed[2*i]     = 1'b0;
      part_kind[2*i]       = KIND_DATA;
      part_literals[2*i]   = 4'd0;
      part_start[2*i]      = run_start;
      part_match[2*i]      = 9'd0;
      part_distance[2*i]   = distance;
      part_valid[2*i+1]    = 1'b0;
      part_failed[2*i+1]   = 1'b0;
      part_kind[2*i+1]     = KIND_DATA;
      part_literals[2*i+1] = 4'(run_count >> 1);
      part_start[2*i+1]    = run_start + 5'(run_count - (run_count >> 1));
      part_match[2*i+1]    = 9'd0;
      part_distance[2*i+1] = distance;

      if (last && decode_term == TERM_END) begin
        part_valid[2*i] = 1'b1;
        part_kind[2*i]  = KIND_END;
      end else if (last && decode_term == TERM_ERROR) begin
        part_valid[2*i] = 1'b1;
        part_kind[2*i]  = KIND_ERROR;
      end else if (literal_run) begin
        part_valid[2*i]    = valid && (run_count != 5'd0);
        // More than 8 bytes go as two halves, so that no piece is short
        part_literals[2*i] = (run_count > 5'd8) ? 4'(run_count - (run_count >> 1)) : 4'(run_count);
        part_valid[2*i+1]  = valid && (run_count > 5'd8);
      end else begin
        part_valid[2*i]    = valid && (match != 9'd0 || literals != 2'd0);
        part_failed[2*i]   = failed;
        part_kind[2*i]     = failed ? KIND_ERROR : KIND_DATA;
        part_literals[2*i] = 4'(literals);
        part_start[2*i]    = at + size;
        part_match[2*i]    = match;
        // Literals that came just before join this match
        if (i > 0 && valid && literals == 2'd0 && match != 9'd0) begin
          if (part_valid[2*i-1] && part_match[2*i-1] == 9'd0 && part_kind[2*i-1] == KIND_DATA) begin
            part_valid[2*i]      = 1'b0;
            part_match[2*i-1]    = match;
            part_distance[2*i-1] = distance;
            part_failed[2*i-1]   = failed;
            part_kind[2*i-1]     = failed ? KIND_ERROR : KIND_DATA;
          end else if (part_valid[2*i-2] && !part_valid[2*i-1] && part_match[2*i-2] == 9'd0 &&
                       part_kind[2*i-2] == KIND_DATA) begin
            part_valid[2*i]      = 1'b0;
            part_match[2*i-2]    = match;
            part_distance[2*i-2] = distance;
            part_failed[2*i-2]   = failed;
            part_kind[2*i-2]     = failed ? KIND_ERROR : KIND_DATA;
          end
        end
      end

      chain_known[i+1]    = chain_known[i] || (valid && explicit);
      chain_distance[i+1] = (valid && explicit) ? distance : chain_distance[i];
    end
  end

  // Packing, then nothing after the first failing piece
  always_comb begin
    int n;
    logic seen;
    decode_failed = 1'b0;
    for (int j = 0; j < PIECES; j++) begin
      slot_valid[j]    = 1'b0;
      slot_failed[j]   = 1'b0;
      slot_kind[j]     = KIND_DATA;
      slot_literals[j] = 4'd0;
      slot_start[j]    = 5'd0;
      slot_match[j]    = 9'd0;
      slot_distance[j] = 13'd0;
    end
    n = 0;
    for (int c = 0; c < 2 * K; c++) begin
      if (part_valid[c] && n < PIECES) begin
        slot_valid[n]    = 1'b1;
        slot_failed[n]   = part_failed[c];
        slot_kind[n]     = part_kind[c];
        slot_literals[n] = part_literals[c];
        slot_start[n]    = part_start[c];
        slot_match[n]    = part_match[c];
        slot_distance[n] = part_distance[c];
      end
      n = n + 32'(part_valid[c]);
    end

    // Literal run chunks
    if (decode_run) begin
      for (int j = 0; j < PIECES; j++) begin
        slot_valid[j]    = 1'b0;
        slot_failed[j]   = 1'b0;
        slot_kind[j]     = KIND_DATA;
        slot_literals[j] = 4'd0;
        slot_start[j]    = 5'(8 * j);
        slot_match[j]    = 9'd0;
        slot_distance[j] = 13'd0;
      end
      if (decode_cut) begin
        slot_valid[0] = 1'b1;
        slot_kind[0]  = KIND_ERROR;
      end else begin
        slot_valid[0]    = 1'b1;
        slot_literals[0] = (decode_chunk > 5'd8) ? 4'd8 : 4'(decode_chunk);
        slot_valid[1]    = decode_chunk > 5'd8;
        slot_literals[1] = 4'(decode_chunk - 5'd8);
      end
    end

    seen = 1'b0;
    for (int j = 0; j < PIECES; j++) begin
      if (seen || !decode_valid || decode_dead) begin
        slot_valid[j] = 1'b0;
      end
      if (slot_valid[j] && slot_kind[j] == KIND_ERROR) begin
        seen = 1'b1;
      end
      if (slot_valid[j] && slot_failed[j]) begin
        decode_failed = 1'b1;
      end
    end

    // Piece bytes go rotated by their start within a word, which leaves a
    // choice of two window bytes at each place in place of a full shift. The
    // copy executor allows for the rotation when it turns the bytes into
    // window order.
    for (int j = 0; j < PIECES; j++) begin
      for (int b = 0; b < 8; b++) begin
        slot_data[j][8*b +: 8] = (!slot_start[j][3] && 3'(b) >= slot_start[j][2:0]) ? window[b] : window[8 + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      previous_known    <= 1'b0;
      previous_distance <= 13'd0;
    end else if (decode_valid && !decode_run && !decode_dead) begin
      previous_known    <= chain_known[K];
      previous_distance <= chain_distance[K];
    end
  end

  for (genvar i = 0; i < PIECES; i++) begin : g_piece
    logic [8:0] total;
    assign piece_slot[i]  = 3'(i) < decode_reserve;
    assign total          = 9'(slot_literals[i]) + slot_match[i];
    assign piece_valid[i] = slot_valid[i];
    assign piece[i*96 +: 96] = {slot_kind[i], total, slot_literals[i], slot_match[i] != 9'd0,
                                slot_distance[i], slot_start[i][2:0], slot_data[i]};
  end

endmodule
