// Candidate queue and match extender. Each queued candidate gets its first
// 8-byte read (cursor from copy 0, candidate from copy 1) ahead of every other
// read, and one more read when all 8 bytes match. The head is committed in
// position order by the parse rule. A match still running after 16 bytes
// leaves the queue for the extension slot, which keeps up to three reads in
// flight, and the candidates behind its growing end are discarded at the head.

module lzc_match_extender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stream_take,
  input  logic        candidate_valid,
  input  logic [11:0] candidate_position,
  input  logic [11:0] candidate_distance,
  input  logic [12:0] stream_position,
  input  logic [12:0] read_limit,
  output logic        pb_read0_enable,
  output logic [11:0] pb_read0_address,
  input  logic [63:0] pb_read0_data,
  output logic        pb_read1_enable,
  output logic [11:0] pb_read1_address,
  input  logic [63:0] pb_read1_data,
  output logic        event_valid,
  input  logic        event_ready,
  output logic        event_end,
  output logic [11:0] event_position,
  output logic [11:0] event_distance,
  output logic [12:0] event_length,
  output logic [12:0] match_bound,
  output logic [12:0] decided_position,
  output logic        parse_finished
);

  localparam int ENTRIES = 12;
  localparam int SLOTS = ENTRIES + 1;
  localparam int INDEX_BITS = 4;
  localparam logic [INDEX_BITS-1:0] EXTENSION = INDEX_BITS'(ENTRIES);

  // Slots 0 to 11 are the queue, slot 12 the extension
  logic [SLOTS-1:0] entry_occupied;
  logic [1:0]       entry_generation [SLOTS];
  logic [11:0]      entry_position [SLOTS];
  logic [11:0]      entry_distance [SLOTS];
  logic [12:0]      entry_cursor [SLOTS];
  logic [12:0]      entry_length [SLOTS];
  logic [1:0]       entry_in_flight [SLOTS];
  logic [SLOTS-1:0] entry_done;
  logic [SLOTS-1:0] entry_fresh;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic [12:0]           cursor;
  logic                  started;
  logic [12:0]           bound;
  logic                  extending;

  assign match_bound = bound;
  assign extending   = entry_occupied[EXTENSION];

  // Issue choice: the extension first, then the head, then the oldest first
  // read, then the oldest entry that may read
  logic [SLOTS-1:0]      entry_ready;
  logic                  issue;
  logic [INDEX_BITS-1:0] issue_index;

  // An entry behind the parse cursor still reads and is discarded at the
  // head. Leaving out that compare saves about 600 cells and costs under
  // ten cycles a page.
  // The extension may read again right after its own issue, before its
  // cursor and count have moved, so that check is made on the moved values.
  logic extension_again;

  assign extension_again = issue & (issue_index == EXTENSION) & ~entry_done[EXTENSION] &
                           ~entry_in_flight[EXTENSION][1] &
                           ((entry_cursor[EXTENSION] + 13'd8) < read_limit);

  // A queue entry reads one word at a time and at most two
  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    assign entry_ready[i] = entry_occupied[i] & ~entry_done[i] & (entry_length[i] < 13'd16) &
                            (entry_in_flight[i] == 2'd0) & (entry_cursor[i] < read_limit) &
                            ~(issue & (issue_index == INDEX_BITS'(i)));
  end

  assign entry_ready[EXTENSION] = (extending & ~entry_done[EXTENSION] & ~(&entry_in_flight[EXTENSION]) &
                                   (entry_cursor[EXTENSION] < read_limit) & ~(issue & (issue_index == EXTENSION))) |
                                  extension_again;

  logic [ENTRIES-1:0]    queue_ready;
  logic [ENTRIES-1:0]    fresh_ready;
  logic [ENTRIES-1:0]    ready_older;
  logic [ENTRIES-1:0]    fresh_older;
  logic                  choose;
  logic [INDEX_BITS-1:0] choose_index;

  assign queue_ready = entry_ready[ENTRIES-1:0];
  assign fresh_ready = queue_ready & entry_fresh[ENTRIES-1:0];
  assign choose      = |entry_ready;

  // Slots from the head up to the end are older than the ones that wrapped
  assign ready_older = queue_ready & ({ENTRIES{1'b1}} << head);
  assign fresh_older = fresh_ready & ({ENTRIES{1'b1}} << head);

  always_comb begin
    choose_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (queue_ready[i]) begin
        choose_index = INDEX_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (ready_older[i]) begin
        choose_index = INDEX_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (fresh_ready[i]) begin
        choose_index = INDEX_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (fresh_older[i]) begin
        choose_index = INDEX_BITS'(i);
      end
    end
    if (queue_ready[head]) begin
      choose_index = head;
    end
    if (entry_ready[EXTENSION]) begin
      choose_index = EXTENSION;
    end
  end

  // The choice is registered and the read issued a cycle later. The entry in
  // flight is masked from the next choice because its state moves only then.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue <= 1'b0;
    end else begin
      issue <= choose;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= choose_index;
  end

  // Read pipeline: tags travel beside the page-buffer reads, three cycles
  logic                  tag_valid [4];
  logic [INDEX_BITS-1:0] tag_index [4];
  logic [1:0]            tag_generation [4];
  logic [12:0]           tag_cursor [4];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pb_read0_enable <= 1'b0;
      pb_read1_enable <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      pb_read0_enable <= issue;
      pb_read1_enable <= issue;
      tag_valid[0]    <= issue;
      for (int s = 1; s < 4; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pb_read0_address  <= entry_cursor[issue_index][11:0];
      pb_read1_address  <= entry_cursor[issue_index][11:0] - entry_distance[issue_index];
      tag_index[0]      <= issue_index;
      tag_generation[0] <= entry_generation[issue_index];
      tag_cursor[0]     <= entry_cursor[issue_index];
    end
    for (int s = 1; s < 4; s++) begin
      tag_index[s]      <= tag_index[s-1];
      tag_generation[s] <= tag_generation[s-1];
      tag_cursor[s]     <= tag_cursor[s-1];
    end
  end

  // Compare: leading equal bytes, cut at the page end
  logic [7:0]  byte_equal;
  logic [3:0]  equal_count;
  logic [12:0] page_room;
  logic [3:0]  match_count;

  for (genvar j = 0; j < 8; j++) begin : g_compare
    assign byte_equal[j] = pb_read0_data[8*j +: 8] == pb_read1_data[8*j +: 8];
  end

  always_comb begin
    equal_count = 4'd8;
    for (int j = 7; j >= 0; j--) begin
      if (!byte_equal[j]) begin
        equal_count = 4'(j);
      end
    end
  end

  assign page_room   = 13'd4096 - tag_cursor[3];
  assign match_count = (page_room < 13'd8 && page_room[3:0] < equal_count) ? page_room[3:0] : equal_count;

  logic                  result_valid;
  logic [INDEX_BITS-1:0] result_index;
  logic [1:0]            result_generation;
  logic [3:0]            result_count;
  logic                  result_more;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    result_index      <= tag_index[3];
    result_generation <= tag_generation[3];
    result_count      <= match_count;
    result_more       <= (equal_count == 4'd8) & (page_room > 13'd8);
  end

  // Commit in position order
  logic discard;
  logic pop;
  logic enqueue;
  logic move;

  // Head view, one cycle behind the entry it copies. Length and done only
  // move forward, so a late view delays a decision and never changes it. A
  // slot allocated in the same cycle is not shown until the next one.
  logic                  head_valid;
  logic [11:0]           head_position;
  logic [11:0]           head_distance;
  logic [12:0]           head_length;
  logic                  head_done;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS-1:0] head_after;

  assign head_after = (head == INDEX_BITS'(ENTRIES - 1)) ? '0 : head + 1'b1;
  assign head_next  = pop ? head_after : head;

  // Both possible views are read before pop is known
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? entry_occupied[head_after] : entry_occupied[head];
    end
  end

  always_ff @(posedge clk) begin
    head_position <= pop ? entry_position[head_after] : entry_position[head];
    head_distance <= pop ? entry_distance[head_after] : entry_distance[head];
    head_length   <= pop ? entry_length[head_after] : entry_length[head];
    head_done     <= pop ? entry_done[head_after] : entry_done[head];
  end

  // While a match is extended, the head is only discarded, once the match
  // has passed it. Otherwise the head is discarded behind the cursor or
  // under 4 bytes, and sends a start at 8 bytes and its end when done.
  logic head_event;
  logic extension_end;
  logic event_take;

  assign discard = head_valid & (extending ? ({1'b0, head_position} < bound) :
                   (~started & (({1'b0, head_position} < cursor) | (head_done & (head_length < 13'd4)))));

  assign head_event    = head_valid & ~extending & ~discard & (head_done | (~started & (head_length >= 13'd8)));
  assign extension_end = extending & entry_done[EXTENSION];

  assign event_valid    = extension_end | head_event;
  assign event_end      = extending | head_done;
  assign event_position = extending ? entry_position[EXTENSION] : head_position;
  assign event_distance = extending ? entry_distance[EXTENSION] : head_distance;
  assign event_length   = extending ? entry_length[EXTENSION] : head_length;
  assign event_take     = event_valid & event_ready;

  // A started head that still matches after 16 bytes, with no read in
  // flight, moves to the extension slot
  assign move = started & ~extending & entry_occupied[head] & ~entry_done[head] &
                (entry_length[head] >= 13'd16) & (entry_in_flight[head] == 2'd0);

  assign pop     = discard | (head_event & event_ready & head_done) | move;
  assign enqueue = stream_take & candidate_valid & ({1'b0, candidate_position} >= bound);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      cursor  <= '0;
      started <= 1'b0;
      bound   <= '0;
    end else begin
      head <= head_next;
      if (enqueue) begin
        tail <= (tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, enqueue} - {{INDEX_BITS{1'b0}}, pop};

      if (event_take) begin
        started <= ~event_end;
        if (event_end) begin
          cursor <= {1'b0, event_position} + event_length;
        end
      end

      if (extending) begin
        bound <= {1'b0, entry_position[EXTENSION]} + entry_length[EXTENSION];
      end else if (started) begin
        bound <= {1'b0, head_position} + head_length;
      end else begin
        bound <= cursor;
      end
    end
  end

  // Slot state
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic allocate;
    logic issued;
    logic returned;
    logic release_entry;

    if (i < ENTRIES) begin : g_queue
      assign allocate      = enqueue & (tail == INDEX_BITS'(i));
      assign release_entry = pop & (head == INDEX_BITS'(i));
    end else begin : g_extension
      assign allocate      = move;
      assign release_entry = extension_end & event_ready;
    end

    assign issued   = issue & (issue_index == INDEX_BITS'(i));
    assign returned = result_valid & (result_index == INDEX_BITS'(i)) &
                      (result_generation == entry_generation[i]) & ~entry_done[i];

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        entry_occupied[i]   <= 1'b0;
        entry_generation[i] <= '0;
      end else if (allocate) begin
        entry_occupied[i]   <= 1'b1;
        entry_generation[i] <= entry_generation[i] + 1'b1;
      end else if (release_entry) begin
        entry_occupied[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        if (i < ENTRIES) begin
          entry_position[i] <= candidate_position;
          entry_distance[i] <= candidate_distance;
          entry_cursor[i]   <= {1'b0, candidate_position};
          entry_length[i]   <= '0;
        end else begin
          entry_position[i] <= entry_position[head];
          entry_distance[i] <= entry_distance[head];
          entry_cursor[i]   <= entry_cursor[head];
          entry_length[i]   <= entry_length[head];
        end
        entry_in_flight[i] <= '0;
        entry_done[i]      <= 1'b0;
        entry_fresh[i]     <= (i < ENTRIES);
      end else begin
        if (issued) begin
          entry_cursor[i] <= entry_cursor[i] + 13'd8;
          entry_fresh[i]  <= 1'b0;
        end
        entry_in_flight[i] <= entry_in_flight[i] + {1'b0, issued} - {1'b0, returned};
        if (returned) begin
          entry_length[i] <= entry_length[i] + {9'd0, result_count};
          entry_done[i]   <= ~result_more;
        end
      end
    end
  end

  // Parse progress for the cost selector's literal chunks
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      decided_position <= '0;
      parse_finished   <= 1'b0;
    end else begin
      if (extending) begin
        decided_position <= {1'b0, entry_position[EXTENSION]};
      end else if (count == '0) begin
        decided_position <= stream_position;
      end else if (head_valid) begin
        decided_position <= {1'b0, head_position};
      end
      parse_finished <= (count == '0) & ~extending & (stream_position == 13'd4096);
    end
  end

endmodule
