// Candidate queue and match extender. Every queued candidate is verified
// speculatively, oldest first, one 8-byte read a cycle (cursor from copy 0,
// candidate from copy 1), and keeps reading on its own while it matches. The
// head is committed in position order by the parse rule, and an accepted match
// goes to the packer, first as a start once 8 bytes are known.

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
  output logic        queue_full,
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
  localparam int INDEX_BITS = 4;

  // Queue entries
  logic [ENTRIES-1:0] entry_occupied;
  logic [1:0]         entry_generation [ENTRIES];
  logic [11:0]        entry_position [ENTRIES];
  logic [11:0]        entry_distance [ENTRIES];
  logic [12:0]        entry_cursor [ENTRIES];
  logic [12:0]        entry_length [ENTRIES];
  logic [1:0]         entry_in_flight [ENTRIES];
  logic [ENTRIES-1:0] entry_done;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic [12:0]           cursor;
  logic                  started;
  logic [12:0]           bound;
  logic [11:0]           last_position;

  assign queue_full  = count == (INDEX_BITS + 1)'(ENTRIES);
  assign match_bound = bound;

  // Issue choice: oldest entry that may read now
  logic [ENTRIES-1:0]    entry_ready;
  logic                  issue;
  logic [INDEX_BITS-1:0] issue_index;

  // An entry behind the parse cursor still reads and is discarded at the
  // head. Leaving out that compare saves about 600 cells and costs under
  // ten cycles a page.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    logic limit_reached;

    assign limit_reached  = (entry_length[i] < 13'd16) ? (entry_in_flight[i] != 2'd0) : entry_in_flight[i][1];
    assign entry_ready[i] = entry_occupied[i] & ~entry_done[i] & ~limit_reached &
                            (entry_cursor[i] < read_limit) & ~(issue & (issue_index == INDEX_BITS'(i)));
  end

  logic [ENTRIES-1:0]    ready_older;
  logic                  choose;
  logic [INDEX_BITS-1:0] choose_index;

  assign choose = |entry_ready;

  // Slots from the head up to the end are older than the ones that wrapped
  assign ready_older = entry_ready & ({ENTRIES{1'b1}} << head);

  always_comb begin
    choose_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_ready[i]) begin
        choose_index = INDEX_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (ready_older[i]) begin
        choose_index = INDEX_BITS'(i);
      end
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

  // Commit of the head in position order
  logic                  discard;
  logic                  pop;
  logic                  flush;
  logic                  enqueue;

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

  assign discard = head_valid & ~started &
                   (({1'b0, head_position} < cursor) | (head_done & (head_length < 13'd4)));

  assign event_valid    = head_valid & ~discard & (head_done | (~started & (head_length >= 13'd8)));
  assign event_end      = head_done;
  assign event_position = head_position;
  assign event_distance = head_distance;
  assign event_length   = head_length;

  assign pop     = discard | (event_valid & event_ready & head_done);
  assign enqueue = stream_take & candidate_valid & ({1'b0, candidate_position} >= bound);

  // Every younger entry behind a started match is dead, so they are dropped
  // at once. Without this a long match waiting for input could hold a full
  // queue while the input waits for the queue.
  assign flush = started & ~pop & ~enqueue & (count > 1) & ({1'b0, last_position} < bound);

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
      if (flush) begin
        tail  <= head_after;
        count <= 1;
      end else begin
        if (enqueue) begin
          tail <= (tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
        end
        count <= count + {{INDEX_BITS{1'b0}}, enqueue} - {{INDEX_BITS{1'b0}}, pop};
      end

      if (event_valid & event_ready) begin
        started <= ~head_done;
        if (head_done) begin
          cursor <= {1'b0, head_position} + head_length;
        end
      end

      if (started) begin
        bound <= {1'b0, head_position} + head_length;
      end else begin
        bound <= cursor;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      last_position <= candidate_position;
    end
  end

  // Entry state
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate;
    logic issued;
    logic returned;
    logic release_entry;

    assign allocate      = enqueue & (tail == INDEX_BITS'(i));
    assign issued        = issue & (issue_index == INDEX_BITS'(i));
    assign returned      = result_valid & (result_index == INDEX_BITS'(i)) &
                           (result_generation == entry_generation[i]) & ~entry_done[i];
    assign release_entry = (pop & (head == INDEX_BITS'(i))) | (flush & (head != INDEX_BITS'(i)));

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
        entry_position[i]  <= candidate_position;
        entry_distance[i]  <= candidate_distance;
        entry_cursor[i]    <= {1'b0, candidate_position};
        entry_length[i]    <= '0;
        entry_in_flight[i] <= '0;
        entry_done[i]      <= 1'b0;
      end else begin
        if (issued) begin
          entry_cursor[i] <= entry_cursor[i] + 13'd8;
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
      if (count == '0) begin
        decided_position <= stream_position;
      end else if (head_valid) begin
        decided_position <= {1'b0, head_position};
      end
      parse_finished <= (count == '0) & (stream_position == 13'd4096);
    end
  end

endmodule
