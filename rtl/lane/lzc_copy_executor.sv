// Copy executor of the expand engine. Each cycle it lays out one output window of
// up to 8 bytes from the first three pieces of the piece queue, reads far match
// sources from both page copies at (window start - distance), and takes every
// source byte that is still in the last five windows from its own window
// registers. The merged window is written to both copies and packed into aligned
// words for the dst stream.

module lzc_copy_executor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   queue_level,
  input  logic [95:0]  queue_head,
  input  logic [191:0] queue_data,
  output logic [1:0]   queue_pop,
  output logic         stop_decode,
  output logic         pb_write_enable,
  output logic [11:0]  pb_write_address,
  output logic [63:0]  pb_write_data,
  output logic [7:0]   pb_write_bytes,
  output logic         pb_read0_enable,
  output logic [11:0]  pb_read0_address,
  input  logic [63:0]  pb_read0_data,
  output logic         pb_read1_enable,
  output logic [11:0]  pb_read1_address,
  input  logic [63:0]  pb_read1_data,
  output logic         dst_valid,
  input  logic         dst_ready,
  output logic [63:0]  dst_data,
  output logic         dst_last,
  output logic         output_done,
  output logic         decode_error
);

  localparam int HEAD_BITS = 32;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_END  = 2'd1;
  localparam logic [3:0] DST_DEPTH = 4'd8;

  localparam logic [2:0] FROM_LITERAL = 3'd0;
  localparam logic [2:0] FROM_READ0   = 3'd1;
  localparam logic [2:0] FROM_READ1   = 3'd2;
  localparam logic [2:0] FROM_LAST    = 3'd3;
  localparam logic [2:0] FROM_OLDER   = 3'd4;
  localparam logic [2:0] FROM_HELD    = 3'd5;

  // Head pieces
  logic [1:0]  head_kind     [3];
  logic [8:0]  head_length   [3];
  logic [3:0]  head_literals [3];
  logic        head_matched  [3];
  logic [12:0] head_distance [3];
  logic [2:0]  head_rotate   [3];
  logic [63:0] lay_data      [3];
  logic        head_ok       [3];

  for (genvar j = 0; j < 3; j++) begin : g_head
    logic [HEAD_BITS-1:0] piece;
    assign piece              = queue_head[j*HEAD_BITS +: HEAD_BITS];
    assign head_kind[j]       = piece[31:30];
    assign head_length[j]     = piece[29:21];
    assign head_literals[j]   = piece[20:17];
    assign head_matched[j]    = piece[16];
    assign head_distance[j]   = piece[15:3];
    assign head_rotate[j]     = piece[2:0];
    // The queue gives the literal bytes a cycle late, in step with the layout stage
    assign lay_data[j]        = queue_data[j*64 +: 64];
    assign head_ok[j]         = (queue_level > 2'(j)) && (head_kind[j] == KIND_DATA);
  end

  // Page state
  logic        running;
  logic        finished;
  logic        failed;
  logic        check_failed;
  logic [12:0] position;
  logic [12:0] position_base;
  logic        head_fresh;
  logic [8:0]  head_rest;
  logic [3:0]  head_literals_left;
  logic [3:0]  history [5];
  logic [3:0]  reserved;
  logic        credit_ok;

  assign stop_decode  = failed;
  assign decode_error = failed;
  assign credit_ok    = reserved < DST_DEPTH;

  // Window layout
  // The head piece is either fresh (its whole length is left) or was cut by the
  // previous window, in which case head_rest and head_literals_left hold the rest.
  logic [8:0]  rest0;
  logic [3:0]  literals_left0;
  logic        whole0;
  logic [3:0]  count0;
  logic        include1;
  logic [2:0]  start1;
  logic [4:0]  end1;
  logic        whole1;
  logic        fits2;
  logic        include2;
  logic [3:0]  start2;
  logic [4:0]  end2;
  logic        whole2;
  logic [8:0]  cut_rest1;
  logic [8:0]  cut_rest2;
  logic [4:0]  cut_literals1;
  logic [4:0]  cut_literals2;
  logic [5:0]  near_limit;
  logic        far0;
  logic        far1;
  logic        far2;
  logic        need0;
  logic        need1;
  logic        need2;
  logic        split01;
  logic        share2;
  logic        reads_ok2;
  logic        own0;
  logic        own1;
  logic        own2;
  logic [1:0]  ports;
  logic        covered;
  logic        cut;
  logic        cut_matched;
  logic [12:0] cut_distance;
  logic [4:0]  cut_anchor;
  logic        cut_own;
  logic        cut_port;
  logic        anchored;
  logic        covered_next;
  logic        prefetch;
  logic        carry_port_next;
  logic [2:0]  carry_offset_next;
  logic        go;
  logic [3:0]  window_count;
  logic [1:0]  pop_count;
  logic        fresh_next;
  logic [8:0]  rest_next;
  logic [3:0]  literals_next;

  always_comb begin
    rest0          = head_fresh ? head_length[0] : head_rest;
    literals_left0 = head_fresh ? head_literals[0] : head_literals_left;
    whole0         = rest0 <= 9'd8;
    count0         = whole0 ? rest0[3:0] : 4'd8;

    include1 = head_ok[1] && (rest0 < 9'd8);
    start1   = rest0[2:0];
    end1     = 5'(start1) + ((head_length[1] > 9'd8) ? 5'd9 : 5'(head_length[1]));
    whole1   = end1 <= 5'd8;

    start2   = end1[3:0];
    fits2    = include1 && whole1 && (end1 < 5'd8) && head_ok[2];
    end2     = 5'(start2) + ((head_length[2] > 9'd8) ? 5'd9 : 5'(head_length[2]));
    whole2   = end2 <= 5'd8;

    // Rest of a piece that the window end cuts
    cut_rest1     = head_length[1] - 9'd8 + 9'(start1);
    cut_rest2     = head_length[2] + 9'(end1) - 9'd8;
    cut_literals1 = 5'(head_literals[1]) + 5'(start1);
    cut_literals2 = 5'(head_literals[2]) + end1;

    // A match counts as a read unless its distance lies within the last five
    // windows, which forwarding covers. Piece 0 needs none when the reads of
    // the window before already hold its bytes.
    near_limit = 6'(history[0]) + 6'(history[1]) + 6'(history[2]) + 6'(history[3]) + 6'(history[4]);
    far0  = head_distance[0] > 13'(near_limit);
    far1  = head_distance[1] > 13'(near_limit);
    far2  = head_distance[2] > 13'(near_limit);
    need0 = (rest0 > 9'(literals_left0)) && far0 && !covered;
    need1 = include1 && head_matched[1] && far1;
    need2 = head_matched[2] && far2;

    split01   = need0 && need1 && (head_distance[1] != head_distance[0]);
    share2    = (need0 && (head_distance[2] == head_distance[0])) ||
                (need1 && (head_distance[2] == head_distance[1]));
    reads_ok2 = !need2 || !split01 || share2;
    include2  = fits2 && reads_ok2;

    go = running && !finished && !failed && !check_failed && head_ok[0] && credit_ok;

    // Reads of this window, one a distance
    own0  = need0;
    own1  = need1 && !(need0 && (head_distance[1] == head_distance[0]));
    own2  = include2 && need2 && !(need0 && (head_distance[2] == head_distance[0])) &&
            !(need1 && (head_distance[2] == head_distance[1]));
    ports = 2'(own0) + 2'(own1) + 2'(own2);

    if (include2) begin
      window_count = whole2 ? end2[3:0] : 4'd8;
    end else if (include1) begin
      window_count = whole1 ? end1[3:0] : 4'd8;
    end else begin
      window_count = count0;
    end

    fresh_next    = 1'b1;
    rest_next     = rest0 - 9'd8;
    literals_next = 4'd0;
    if (!whole0) begin
      pop_count  = 2'd0;
      fresh_next = 1'b0;
    end else if (!include1) begin
      pop_count = 2'd1;
    end else if (!whole1) begin
      pop_count     = 2'd1;
      fresh_next    = 1'b0;
      rest_next     = cut_rest1;
      literals_next = (cut_literals1 > 5'd8) ? 4'(cut_literals1 - 5'd8) : 4'd0;
    end else if (!include2) begin
      pop_count = 2'd2;
    end else if (!whole2) begin
      pop_count     = 2'd2;
      fresh_next    = 1'b0;
      rest_next     = cut_rest2;
      literals_next = (cut_literals2 > 5'd8) ? 4'(cut_literals2 - 5'd8) : 4'd0;
    end else begin
      pop_count = 2'd3;
    end

    // Piece that the window end cuts, and its read
    // Each read starts at the first match byte of its piece in the window, so
    // the read of a cut piece also holds its first bytes of the next window.
    // When that is not enough and a port is spare, the spare port reads the
    // next window's bytes of the piece now. Only distances of 64 or more take
    // part, since a read goes a window ahead of its own bytes and must not
    // meet bytes that are not yet written.
    cut          = !whole0 || (include1 && !whole1) || (include2 && !whole2);
    cut_matched  = head_matched[0];
    cut_distance = head_distance[0];
    cut_anchor   = 5'(literals_left0);
    cut_own      = own0;
    cut_port     = 1'b0;
    if (include2 && !whole2) begin
      cut_matched  = head_matched[2];
      cut_distance = head_distance[2];
      cut_anchor   = 5'(start2) + 5'(head_literals[2]);
      cut_own      = own2;
      cut_port     = own0 || own1;
    end else if (include1 && !whole1) begin
      cut_matched  = head_matched[1];
      cut_distance = head_distance[1];
      cut_anchor   = 5'(start1) + 5'(head_literals[1]);
      cut_own      = own1;
      cut_port     = own0;
    end
    anchored          = cut_own && (literals_next == 4'd0) && (rest_next <= 9'(cut_anchor));
    covered_next      = cut && cut_matched && (cut_distance[12:6] != 7'd0) &&
                        (anchored || ports < 2'd2);
    prefetch          = covered_next && !anchored;
    carry_port_next   = anchored ? cut_port : ports[0];
    carry_offset_next = anchored ? 3'(5'd8 - cut_anchor) : 3'd0;
  end

  // End and error pieces at the head
  logic head_event;
  logic head_end;

  assign head_event = running && !finished && !failed && !check_failed &&
                      (queue_level != 2'd0) && (head_kind[0] != KIND_DATA);
  assign head_end   = head_kind[0] == KIND_END;
  assign queue_pop  = go ? pop_count : (head_event ? 2'd1 : 2'd0);

  // Layout stage registers
  logic        lay_valid;
  logic [12:0] lay_position;
  logic [3:0]  lay_count;
  logic [5:0]  lay_sum [5];
  logic        lay_include [3];
  logic [1:0]  lay_piece [8];
  logic [4:0]  lay_match_start [3];
  logic        lay_has_match [3];
  logic [12:0] lay_distance [3];
  logic [2:0]  lay_origin [3];
  logic [11:0] source_address [3];
  logic        lay_need [3];
  logic        lay_covered;
  logic        lay_prefetch;
  logic [11:0] lay_prefetch_distance;
  logic        lay_carry_port;
  logic [2:0]  lay_carry_offset;
  logic [2:0]  carry_offset;
  logic [4:0]  lay_anchor [3];
  logic [4:0]  read_anchor [2];
  logic [11:0] prefetch_address;

  // The last window count is added a cycle late, to keep the position adder
  // out of the layout loop
  assign position = position_base + 13'(history[0]);
  logic        lay_split;
  logic        lay_slot [3];

  // Read requests
  // A source within the last five windows is forwarded, so it needs no read.
  function automatic logic beyond(input logic [12:0] distance, input logic [5:0] limit);
    return (distance[12:6] != 7'd0) || (distance[5:0] > limit);
  endfunction

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      lay_anchor[j]     = (lay_distance[j] < 13'd8) ? 5'd0 : lay_match_start[j];
      source_address[j] = lay_position[11:0] + 12'(lay_anchor[j]) - lay_distance[j][11:0];
      lay_need[j]       = lay_include[j] && lay_has_match[j] && beyond(lay_distance[j], lay_sum[4]) &&
                          !(j == 0 && lay_covered);
    end
    lay_split   = lay_need[0] && lay_need[1] && (lay_distance[1] != lay_distance[0]);
    lay_slot[0] = 1'b0;
    lay_slot[1] = lay_split;
    lay_slot[2] = lay_need[0] ? (lay_distance[2] != lay_distance[0]) :
                  (lay_need[1] && (lay_distance[2] != lay_distance[1]));
    read_anchor[0]   = lay_need[0] ? lay_anchor[0] : (lay_need[1] ? lay_anchor[1] : lay_anchor[2]);
    read_anchor[1]   = lay_split ? lay_anchor[1] : lay_anchor[2];
    prefetch_address = lay_position[11:0] + 12'd8 - lay_prefetch_distance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      running    <= start;
      finished   <= 1'b0;
      failed     <= 1'b0;
      position_base <= 13'd0;
      head_fresh <= 1'b1;
      covered    <= 1'b0;
      for (int i = 0; i < 5; i++) begin
        history[i] <= 4'd0;
      end
      lay_valid       <= 1'b0;
      pb_read0_enable <= 1'b0;
      pb_read1_enable <= 1'b0;
    end else begin
      if (check_failed) begin
        failed <= 1'b1;
      end
      if (head_event) begin
        if (head_end && (position == 13'd4096)) begin
          finished <= 1'b1;
        end else begin
          failed <= 1'b1;
        end
      end
      if (go) begin
        head_fresh <= fresh_next;
      end
      history[0] <= go ? window_count : 4'd0;
      for (int i = 1; i < 5; i++) begin
        history[i] <= history[i-1];
      end
      position_base <= position;

      lay_valid       <= go;
      pb_read0_enable <= lay_valid && (lay_need[0] || lay_need[1] || lay_need[2] ||
                                       (lay_prefetch && !lay_carry_port));
      pb_read1_enable <= lay_valid && (lay_split || (lay_need[2] && lay_slot[2]) ||
                                       (lay_prefetch && lay_carry_port));
      if (go) begin
        covered <= covered_next;
      end
      if (lay_valid) begin
        carry_offset <= lay_carry_offset;
      end
    end
  end

  // Layout fields need no reset
  always_ff @(posedge clk) begin
    if (go) begin
      head_rest          <= rest_next;
      head_literals_left <= literals_next;
    end
    if (lay_need[0] || lay_need[1] || lay_need[2]) begin
      pb_read0_address <= lay_need[0] ? source_address[0] : (lay_need[1] ? source_address[1] : source_address[2]);
    end else begin
      pb_read0_address <= prefetch_address;
    end
    if (lay_split || (lay_need[2] && lay_slot[2])) begin
      pb_read1_address <= lay_split ? source_address[1] : source_address[2];
    end else begin
      pb_read1_address <= prefetch_address;
    end
    lay_covered           <= covered;
    lay_prefetch          <= prefetch;
    lay_prefetch_distance <= cut_distance[11:0];
    lay_carry_port        <= carry_port_next;
    lay_carry_offset      <= carry_offset_next;
    lay_position       <= position;
    lay_count          <= window_count;
    lay_sum[0]         <= 6'(history[0]);
    lay_sum[1]         <= 6'(history[0]) + 6'(history[1]);
    lay_sum[2]         <= 6'(history[0]) + 6'(history[1]) + 6'(history[2]);
    lay_sum[3]         <= 6'(history[0]) + 6'(history[1]) + 6'(history[2]) + 6'(history[3]);
    lay_sum[4]         <= 6'(history[0]) + 6'(history[1]) + 6'(history[2]) + 6'(history[3]) + 6'(history[4]);
    lay_include[0]     <= 1'b1;
    lay_include[1]     <= include1;
    lay_include[2]     <= include2;
    for (int k = 0; k < 8; k++) begin
      if (include2 && (4'(k) >= start2)) begin
        lay_piece[k] <= 2'd2;
      end else if (include1 && (3'(k) >= start1)) begin
        lay_piece[k] <= 2'd1;
      end else begin
        lay_piece[k] <= 2'd0;
      end
    end
    lay_match_start[0] <= 5'(literals_left0);
    lay_match_start[1] <= 5'(start1) + 5'(head_literals[1]);
    lay_match_start[2] <= 5'(start2) + 5'(head_literals[2]);
    lay_has_match[0]   <= rest0 > 9'(literals_left0);
    lay_has_match[1]   <= include1 && head_matched[1];
    lay_has_match[2]   <= include2 && head_matched[2];
    lay_distance[0]    <= head_distance[0];
    lay_distance[1]    <= head_distance[1];
    lay_distance[2]    <= head_distance[2];
    lay_origin[0]      <= 3'(literals_left0) - 3'(head_literals[0]) - head_rotate[0];
    lay_origin[1]      <= start1 - head_rotate[1];
    lay_origin[2]      <= start2[2:0] - head_rotate[2];
  end

  // Byte sources, first half
  // Each byte takes its piece from the layout and finds its literal, and a match
  // byte finds how far back its source is. A match byte whose source lies inside
  // this window points at that byte instead.

  logic [63:0] lay_literals [3];
  logic [7:0]  literal_byte [8];
  logic        is_match     [8];
  logic [2:0]  pointer      [8];
  logic        chained      [8];
  logic        near         [8];
  logic [5:0]  reach        [8];
  logic [2:0]  read_index   [8];
  logic        read_slot    [8];
  logic        read_held    [8];

  // Each piece's bytes are rotated into window order first, so that a byte
  // only picks among three pieces
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [63:0] turned;
      turned = lay_data[j];
      if (lay_origin[j][0]) begin
        turned = {turned[55:0], turned[63:56]};
      end
      if (lay_origin[j][1]) begin
        turned = {turned[47:0], turned[63:48]};
      end
      if (lay_origin[j][2]) begin
        turned = {turned[31:0], turned[63:32]};
      end
      lay_literals[j] = turned;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_source
    logic [1:0]  piece;
    logic [12:0] distance;
    logic [4:0]  match_start;
    logic [2:0]  offset;
    logic signed [5:0] inner;
    logic [12:0] back;

    always_comb begin
      piece           = lay_piece[k];
      literal_byte[k] = lay_literals[piece][8*k +: 8];
      read_held[k]    = (piece == 2'd0) && lay_covered;
      read_slot[k]    = lay_slot[piece];

      distance        = lay_distance[piece];
      match_start     = lay_match_start[piece];
      is_match[k]     = 5'(k) >= match_start;

      // Source inside the window for distances under 8
      offset          = modulo(3'(k - 32'(match_start)), distance[2:0]);
      inner           = $signed({1'b0, match_start}) - $signed({3'b0, distance[2:0]}) + $signed({3'b0, offset});
      chained[k]      = (distance < 13'd8) && (inner >= 6'sd0);
      pointer[k]      = (is_match[k] && chained[k]) ? inner[2:0] : 3'(k);

      if (distance < 13'd8) begin
        back          = 13'(-inner);
        read_index[k] = 3'(inner + $signed({3'b0, distance[2:0]}));
      end else if (read_held[k]) begin
        back          = distance - 13'(k);
        read_index[k] = 3'(k) + carry_offset;
      end else begin
        back          = distance - 13'(k);
        read_index[k] = 3'(5'(k) - read_anchor[read_slot[k]]);
      end
      reach[k] = back[5:0];
      near[k]  = (back[12:6] == 7'd0) && (back[5:0] <= lay_sum[4]);
    end
  end

  function automatic logic [2:0] modulo(input logic [2:0] value, input logic [2:0] divisor);
    logic [2:0] result;
    result = value;
    case (divisor)
      3'd1: result = 3'd0;
      3'd2: result = {2'b0, value[0]};
      3'd3: result = (value >= 3'd6) ? value - 3'd6 : ((value >= 3'd3) ? value - 3'd3 : value);
      3'd4: result = {1'b0, value[1:0]};
      3'd5: result = (value >= 3'd5) ? value - 3'd5 : value;
      3'd6: result = (value >= 3'd6) ? value - 3'd6 : value;
      3'd7: result = (value == 3'd7) ? 3'd0 : value;
      default: result = value;
    endcase
    return result;
  endfunction

  // Range checks
  // A window past the page end or a match reaching before the page start fails
  // the page. The result is held a cycle and comes two cycles after the window,
  // and the one or two windows laid out meanwhile only write bytes of a page
  // that has failed.
  logic check_valid;
  logic check_bad;
  logic lay_bad;

  always_comb begin
    lay_bad = 14'(lay_position) + 14'(lay_count) > 14'd4096;
    for (int j = 0; j < 3; j++) begin
      if (lay_include[j] && lay_has_match[j] &&
          ((14'(lay_distance[j]) > 14'(lay_position) + 14'(lay_match_start[j])) || (lay_distance[j] == 13'd0))) begin
        lay_bad = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_bad <= lay_bad;
  end

  // Source stage
  logic        source_valid;
  logic [11:0] source_position;
  logic [3:0]  source_count;
  logic [5:0]  source_sum [5];
  logic        source_match   [8];
  logic [2:0]  source_pointer [8];
  logic        source_chained [8];
  logic        source_near    [8];
  logic [5:0]  source_reach   [8];
  logic [2:0]  source_read    [8];
  logic        source_slot    [8];
  logic        source_held    [8];
  logic        source_carry_port;
  logic [63:0] source_literal;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      source_valid <= 1'b0;
      check_valid  <= 1'b0;
      check_failed <= 1'b0;
    end else begin
      source_valid <= lay_valid;
      check_valid  <= lay_valid;
      check_failed <= check_valid && check_bad;
    end
  end

  always_ff @(posedge clk) begin
    source_position   <= lay_position[11:0];
    source_carry_port <= lay_carry_port;
    source_count    <= lay_count;
    for (int i = 0; i < 5; i++) begin
      source_sum[i] <= lay_sum[i];
    end
    for (int k = 0; k < 8; k++) begin
      source_match[k]          <= is_match[k];
      source_pointer[k]        <= pointer[k];
      source_chained[k]        <= chained[k];
      source_near[k]           <= near[k];
      source_reach[k]          <= reach[k];
      source_read[k]           <= read_index[k];
      source_slot[k]           <= read_slot[k];
      source_held[k]           <= read_held[k];
      source_literal[8*k +: 8] <= literal_byte[k];
    end
  end

  // Byte sources, second half
  // Every byte gets a base source: a literal, a read, the last window or an
  // older window. Pointers are then followed, at most three hops (piece 2 to
  // piece 1 to piece 0 to a literal), to the byte that holds the source.

  logic [2:0]  base_class [8];
  logic [2:0]  base_index [8];
  logic [4:0]  base_older [8];
  logic [2:0]  pointer2   [8];
  logic [2:0]  root       [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [5:0] reach_small;
      reach_small   = source_reach[k];
      base_class[k] = FROM_LITERAL;
      base_index[k] = 3'(k);
      base_older[k] = 5'd0;
      if (source_match[k] && !source_chained[k]) begin
        if (!source_near[k] && source_held[k]) begin
          base_class[k] = FROM_HELD;
          base_index[k] = source_read[k];
        end else if (!source_near[k]) begin
          base_class[k] = source_slot[k] ? FROM_READ1 : FROM_READ0;
          base_index[k] = source_read[k];
        end else if (reach_small <= source_sum[0]) begin
          base_class[k] = FROM_LAST;
          base_index[k] = 3'(source_sum[0] - reach_small);
        end else begin
          base_class[k] = FROM_OLDER;
          if (reach_small <= source_sum[1]) begin
            base_older[k] = {2'd0, 3'(source_sum[1] - reach_small)};
          end else if (reach_small <= source_sum[2]) begin
            base_older[k] = {2'd1, 3'(source_sum[2] - reach_small)};
          end else if (reach_small <= source_sum[3]) begin
            base_older[k] = {2'd2, 3'(source_sum[3] - reach_small)};
          end else begin
            base_older[k] = {2'd3, 3'(source_sum[4] - reach_small)};
          end
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      pointer2[k] = source_pointer[source_pointer[k]];
    end
    for (int k = 0; k < 8; k++) begin
      root[k] = pointer2[pointer2[k]];
    end
  end

  // Hold stage
  logic        hold_valid;
  logic [11:0] hold_position;
  logic [3:0]  hold_count;
  logic [2:0]  hold_class [8];
  logic [2:0]  hold_index [8];
  logic [4:0]  hold_older [8];
  logic [63:0] hold_literal;
  logic        hold_carry_port;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_position   <= source_position;
    hold_carry_port <= source_carry_port;
    hold_count    <= source_count;
    hold_literal  <= source_literal;
    for (int k = 0; k < 8; k++) begin
      hold_class[k] <= base_class[root[k]];
      hold_index[k] <= (base_class[root[k]] == FROM_LITERAL || base_class[root[k]] == FROM_OLDER) ?
                       root[k] : base_index[root[k]];
      hold_older[k] <= base_older[k];
    end
  end

  // Delay stage
  // Reads are requested from the layout stage, a cycle after the window is laid
  // out, so the bytes take one more cycle here to meet the read data.
  logic        delay_valid;
  logic [11:0] delay_position;
  logic [3:0]  delay_count;
  logic [2:0]  delay_class [8];
  logic [2:0]  delay_index [8];
  logic [4:0]  delay_older [8];
  logic [63:0] delay_literal;
  logic        delay_carry_port;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_position   <= hold_position;
    delay_carry_port <= hold_carry_port;
    delay_count    <= hold_count;
    delay_literal  <= hold_literal;
    for (int k = 0; k < 8; k++) begin
      delay_class[k] <= hold_class[k];
      delay_index[k] <= hold_index[k];
      delay_older[k] <= hold_older[k];
    end
  end

  // Older window stage
  // Bytes of windows two to five back are picked a cycle ahead of the merge,
  // so only the last window is in the one-cycle loop.
  logic [63:0] window [4];
  logic        older_valid;
  logic [11:0] older_position;
  logic [3:0]  older_count;
  logic [2:0]  older_class [8];
  logic [2:0]  older_index [8];
  logic [63:0] older_literal;
  logic [63:0] older_bytes;
  logic        older_carry_port;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    older_position   <= delay_position;
    older_carry_port <= delay_carry_port;
    older_count    <= delay_count;
    older_literal  <= delay_literal;
    for (int k = 0; k < 8; k++) begin
      older_class[k]        <= delay_class[k];
      older_index[k]        <= delay_index[k];
      older_bytes[8*k +: 8] <= window[delay_older[k][4:3]][8*delay_older[k][2:0] +: 8];
    end
  end

  // Merge
  // The read that holds the next window's bytes of the cut piece is kept for
  // that window.
  logic [63:0] merged;
  logic [63:0] held;

  always_ff @(posedge clk) begin
    if (older_valid) begin
      held <= older_carry_port ? pb_read1_data : pb_read0_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (older_class[k])
        FROM_READ0: merged[8*k +: 8] = pb_read0_data[8*older_index[k] +: 8];
        FROM_READ1: merged[8*k +: 8] = pb_read1_data[8*older_index[k] +: 8];
        FROM_HELD:  merged[8*k +: 8] = held[8*older_index[k] +: 8];
        FROM_LAST:  merged[8*k +: 8] = window[0][8*older_index[k] +: 8];
        FROM_OLDER: merged[8*k +: 8] = older_bytes[8*older_index[k] +: 8];
        default:    merged[8*k +: 8] = older_literal[8*older_index[k] +: 8];
      endcase
    end
  end

  // Window registers double as the write port
  logic        write_valid;
  logic [3:0]  fill_end;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= older_valid;
    end
  end

  always_ff @(posedge clk) begin
    window[0] <= merged;
    for (int i = 1; i < 4; i++) begin
      window[i] <= window[i-1];
    end
    pb_write_address <= older_position;
    fill_end         <= 4'(older_position[2:0]) + older_count;
    for (int k = 0; k < 8; k++) begin
      pb_write_bytes[k] <= older_valid && (4'(k) < older_count);
    end
  end

  assign pb_write_enable = write_valid;
  assign pb_write_data   = window[0];

  // Output words
  logic [2:0]  fill;
  logic [63:0] assembly;
  logic [63:0] rotated;
  logic [63:0] word_next;
  logic [63:0] assembly_next;
  logic        word_complete;

  always_comb begin
    fill = pb_write_address[2:0];
    for (int j = 0; j < 8; j++) begin
      logic [2:0] from;
      from              = 3'(j) - fill;
      rotated[8*j +: 8] = window[0][8*from +: 8];
    end
    word_complete = write_valid && fill_end[3];
    for (int j = 0; j < 8; j++) begin
      word_next[8*j +: 8]     = (3'(j) >= fill) ? rotated[8*j +: 8] : assembly[8*j +: 8];
      assembly_next[8*j +: 8] = (3'(j) >= fill && 4'(j) < fill_end) ? rotated[8*j +: 8] : assembly[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      assembly <= word_complete ? rotated : assembly_next;
    end
  end

  // Dst queue
  // After an error the queue is dropped and zero words are sent up to the 512th.
  logic [63:0] dst_queue [8];
  logic [2:0]  dst_read;
  logic [2:0]  dst_write;
  logic [3:0]  dst_count;
  logic [9:0]  sent;
  logic        all_sent;
  logic        dst_take;
  logic        dst_push;

  assign dst_push    = word_complete && !failed;
  assign dst_take    = dst_valid && dst_ready;
  assign dst_valid   = running && !all_sent && (failed || (dst_count != 4'd0));
  assign dst_data    = failed ? 64'd0 : dst_queue[dst_read];
  assign dst_last    = sent == 10'd511;
  assign output_done = all_sent && (finished || failed);

  always_ff @(posedge clk) begin
    if (dst_push) begin
      dst_queue[dst_write] <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      dst_read  <= 3'd0;
      dst_write <= 3'd0;
      dst_count <= 4'd0;
      sent      <= 10'd0;
      all_sent  <= 1'b0;
      reserved  <= 4'd0;
    end else begin
      if (dst_push) begin
        dst_write <= dst_write + 3'd1;
      end
      if (dst_take && !failed) begin
        dst_read <= dst_read + 3'd1;
      end
      dst_count <= dst_count + 4'(dst_push) - 4'(dst_take && !failed);
      reserved  <= reserved + 4'(go) - 4'(write_valid && !word_complete) - 4'(dst_take && !failed);
      if (dst_take) begin
        sent <= sent + 10'd1;
      end
      if (dst_take && dst_last) begin
        all_sent <= 1'b1;
      end
    end
  end

endmodule
