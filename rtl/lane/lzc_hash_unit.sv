// Hash stream of the compress engine. Every cycle we take the next pair of
// positions, hash both 4-byte windows, and look up and insert them in the two
// table banks in the same cycle, so pair k sees the inserts of every earlier
// pair. The pair's candidate leaves at the output stage with the pair's bytes.

module lzc_hash_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        start,
  input  logic        word_valid,
  input  logic        next_valid,
  input  logic [63:0] word_data,
  input  logic [63:0] next_data,
  output logic        word_pop,
  input  logic        store_block,
  input  logic        output_hold,
  output logic        stream_take,
  output logic [15:0] pair_bytes,
  output logic        candidate_valid,
  output logic [11:0] candidate_position,
  output logic [11:0] candidate_distance,
  output logic [12:0] stream_position
);

  localparam logic [11:0] LAST_WINDOW = 12'd4092;

  logic advance;

  // Front: pair counter over the input words
  logic [10:0] front_pair;
  logic        front_done;
  logic [1:0]  front_phase;
  logic        front_last_word;
  logic        front_ready;
  logic        front_take;
  logic [11:0] front_position;
  logic [127:0] front_bytes;

  assign front_phase     = front_pair[1:0];
  assign front_last_word = &front_pair[10:2];
  assign front_ready     = word_valid & (next_valid | front_last_word) & ~front_done;
  assign front_take      = advance & front_ready;
  assign word_pop        = front_take & (&front_phase);
  assign front_position  = {front_pair, 1'b0};
  assign front_bytes     = {next_data, word_data};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      front_pair <= '0;
      front_done <= 1'b0;
    end else if (front_take) begin
      front_pair <= front_pair + 11'd1;
      front_done <= &front_pair;
    end
  end

  // Window stage
  logic        window_valid;
  logic [11:0] window_position;
  logic [31:0] window0;
  logic [7:0]  window_last;
  logic [31:0] window1;
  logic        window_live0;
  logic        window_live1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= front_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      window_position <= front_position;
      window0         <= front_bytes[16*front_phase +: 32];
      window_last     <= front_bytes[16*front_phase + 32 +: 8];
      window_live0    <= front_position <= LAST_WINDOW;
      window_live1    <= front_position < LAST_WINDOW;
    end
  end

  assign window1 = {window_last, window0[31:8]};

  // Product stage: the whole carry-save tree, so the index stage holds only
  // the final add
  logic [31:0] sum0;
  logic [31:0] carry0;
  logic [31:0] sum1;
  logic [31:0] carry1;

  lzc_hash_multiplier u_multiplier0 (
    .window (window0),
    .sum    (sum0),
    .carry  (carry0)
  );

  lzc_hash_multiplier u_multiplier1 (
    .window (window1),
    .sum    (sum1),
    .carry  (carry1)
  );

  logic        product_valid;
  logic [11:0] product_position;
  logic        product_live0;
  logic        product_live1;
  logic [31:0] product_window0;
  logic [7:0]  product_last;
  logic [31:0] product_sum0;
  logic [31:0] product_carry0;
  logic [31:0] product_sum1;
  logic [31:0] product_carry1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_position <= window_position;
      product_live0    <= window_live0;
      product_live1    <= window_live1;
      product_window0  <= window0;
      product_last     <= window_last;
      product_sum0     <= sum0;
      product_carry0   <= carry0;
      product_sum1     <= sum1;
      product_carry1   <= carry1;
    end
  end

  // Index stage: h[31:22] is the table index
  logic [9:0] hash0;
  logic [9:0] hash1;

  assign hash0 = 10'((product_sum0 + product_carry0) >> 22);
  assign hash1 = 10'((product_sum1 + product_carry1) >> 22);

  logic        index_valid;
  logic [11:0] index_position;
  logic        index_live0;
  logic        index_live1;
  logic [9:0]  index0;
  logic [9:0]  index1;
  logic [31:0] index_window0;
  logic [31:0] index_window1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      index_valid <= 1'b0;
    end else if (advance) begin
      index_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      index_position <= product_position;
      index_live0    <= product_live0;
      index_live1    <= product_live1;
      index0         <= hash0;
      index1         <= hash1;
      index_window0  <= product_window0;
      index_window1  <= {product_last, product_window0[31:8]};
    end
  end

  // Check bits from the window register beside the table write port. The
  // late change compares the same bytes here, so keep this register at the
  // table stage.
  logic [7:0] fold0;
  logic [7:0] fold1;
  logic [3:0] check0;
  logic [3:0] check1;

  assign fold0  = index_window0[7:0] ^ index_window0[15:8] ^ index_window0[23:16] ^ index_window0[31:24];
  assign fold1  = index_window1[7:0] ^ index_window1[15:8] ^ index_window1[23:16] ^ index_window1[31:24];
  assign check0 = fold0[3:0] ^ fold0[7:4];
  assign check1 = fold1[3:0] ^ fold1[7:4];

  // Table access: lookup and insert of one pair in one cycle
  logic       bank0;
  logic       bank1;
  logic [6:0] word0;
  logic [6:0] word1;
  logic [1:0] entry0;
  logic [1:0] entry1;
  logic       skip1;
  logic       look0;
  logic       look1;

  assign bank0  = index0[9];
  assign bank1  = index1[9];
  assign word0  = index0[8:2];
  assign word1  = index1[8:2];
  assign entry0 = index0[1:0];
  assign entry1 = index1[1:0];
  assign skip1  = ~index_live1 | (index_live0 & (bank0 == bank1) & (word0 != word1));
  assign look0  = index_valid & index_live0;
  assign look1  = index_valid & index_live1 & ~skip1;

  logic [127:0] bank_filled [2];
  logic [1:0]   table_enable;
  logic [6:0]   table_address [2];
  logic [1:0]   table_filled;
  logic [63:0]  table_write_data [2];
  logic [63:0]  table_write_mask [2];
  logic [63:0]  table_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic use0;
    logic use1;

    assign use0              = look0 & (bank0 == 1'(b));
    assign use1              = look1 & (bank1 == 1'(b));
    assign table_enable[b]   = (use0 | use1) & advance;
    assign table_address[b]  = (index_live0 & (bank0 == 1'(b))) ? word0 : word1;
    assign table_filled[b]   = bank_filled[b][table_address[b]];

    // p+1 is written last, so it wins an entry that both positions hit
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic hit0;
      logic hit1;

      assign hit0 = use0 & (entry0 == 2'(e));
      assign hit1 = use1 & (entry1 == 2'(e));
      assign table_write_data[b][16*e +: 16] = hit1 ? {check1, index_position | 12'd1} :
                                               hit0 ? {check0, index_position} : 16'hFFFF;
      assign table_write_mask[b][16*e +: 16] = {16{hit0 | hit1 | ~table_filled[b]}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        bank_filled[b] <= '0;
      end else if (table_enable[b]) begin
        bank_filled[b][table_address[b]] <= 1'b1;
      end
    end
  end

  lzc_rf128x64 u_ht0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (table_enable[0]),
    .read_address  (table_address[0]),
    .read_data     (table_read_data[0]),
    .write_enable  (table_enable[0]),
    .write_address (table_address[0]),
    .write_data    (table_write_data[0]),
    .write_mask    (table_write_mask[0])
  );

  lzc_rf128x64 u_ht1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (table_enable[1]),
    .read_address  (table_address[1]),
    .read_data     (table_read_data[1]),
    .write_enable  (table_enable[1]),
    .write_address (table_address[1]),
    .write_data    (table_write_data[1]),
    .write_mask    (table_write_mask[1])
  );

  // Lookup stage
  logic        lookup_valid;
  logic [11:0] lookup_position;
  logic [15:0] lookup_bytes;
  logic        lookup_look0;
  logic        lookup_look1;
  logic        lookup_bank0;
  logic        lookup_bank1;
  logic [1:0]  lookup_entry0;
  logic [1:0]  lookup_entry1;
  logic [3:0]  lookup_check0;
  logic [3:0]  lookup_check1;
  logic [1:0]  lookup_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_position <= index_position;
      lookup_bytes    <= index_window0[15:0];
      lookup_look0    <= look0;
      lookup_look1    <= look1;
      lookup_bank0    <= bank0;
      lookup_bank1    <= bank1;
      lookup_entry0   <= entry0;
      lookup_entry1   <= entry1;
      lookup_check0   <= check0;
      lookup_check1   <= check1;
      lookup_empty    <= ~table_filled;
    end
  end

  // Entry stage: the macro output holds while the stream waits, because no
  // new read is issued then, so it is captured whenever the stream advances.
  logic        entry_valid;
  logic [11:0] entry_position;
  logic [15:0] entry_bytes;
  logic        entry_look0;
  logic        entry_look1;
  logic        entry_bank0;
  logic        entry_bank1;
  logic [1:0]  entry_select0;
  logic [1:0]  entry_select1;
  logic [3:0]  entry_check0;
  logic [3:0]  entry_check1;
  logic [63:0] entry_bank_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      entry_valid <= 1'b0;
    end else if (advance) begin
      entry_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_position     <= lookup_position;
      entry_bytes        <= lookup_bytes;
      entry_look0        <= lookup_look0;
      entry_look1        <= lookup_look1;
      entry_bank0        <= lookup_bank0;
      entry_bank1        <= lookup_bank1;
      entry_select0      <= lookup_entry0;
      entry_select1      <= lookup_entry1;
      entry_check0       <= lookup_check0;
      entry_check1       <= lookup_check1;
      entry_bank_data[0] <= table_read_data[0] | {64{lookup_empty[0]}};
      entry_bank_data[1] <= table_read_data[1] | {64{lookup_empty[1]}};
    end
  end

  // Candidate of each position
  logic [15:0] table_entry0;
  logic [15:0] table_entry1;
  logic [11:0] position1;
  logic        has0;
  logic        has1;
  logic [11:0] distance0;
  logic [11:0] distance1;

  assign table_entry0 = entry_bank_data[entry_bank0][16*entry_select0 +: 16];
  assign table_entry1 = entry_bank_data[entry_bank1][16*entry_select1 +: 16];
  assign position1    = entry_position | 12'd1;
  assign has0         = entry_look0 & (table_entry0[15:12] == entry_check0) & (table_entry0[11:0] < entry_position);
  assign has1         = entry_look1 & (table_entry1[15:12] == entry_check1) & (table_entry1[11:0] < position1);
  assign distance0    = entry_position - table_entry0[11:0];
  assign distance1    = position1 - table_entry1[11:0];

  logic        choice_valid;
  logic [11:0] choice_position;
  logic [15:0] choice_bytes;
  logic        choice_has0;
  logic        choice_has1;
  logic [11:0] choice_distance0;
  logic [11:0] choice_distance1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      choice_valid <= 1'b0;
    end else if (advance) begin
      choice_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      choice_position  <= entry_position;
      choice_bytes     <= entry_bytes;
      choice_has0      <= has0;
      choice_has1      <= has1;
      choice_distance0 <= distance0;
      choice_distance1 <= distance1;
    end
  end

  // Chosen candidate and continuation rule
  logic        chosen;
  logic [11:0] chosen_position;
  logic [11:0] chosen_distance;
  logic        previous_chosen;
  logic [11:0] previous_distance;
  logic        dropped;

  assign chosen          = choice_has0 | choice_has1;
  assign chosen_position = choice_has0 ? choice_position : (choice_position | 12'd1);
  assign chosen_distance = choice_has0 ? choice_distance0 : choice_distance1;
  assign dropped         = previous_chosen & (previous_distance == chosen_distance);

  // Issue rule: a candidate goes to the extender only when none went in the
  // two pairs before it
  logic [1:0] quiet;
  logic       issued;

  assign issued = chosen & ~dropped & quiet[1];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      quiet <= 2'd2;
    end else if (advance & choice_valid) begin
      quiet <= issued ? 2'd0 : quiet + {1'b0, ~quiet[1]};
    end
  end

  // A dropped candidate still counts as the previous pair's choice
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      previous_chosen <= 1'b0;
    end else if (advance & choice_valid) begin
      previous_chosen <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & choice_valid) begin
      previous_distance <= chosen_distance;
    end
  end

  // Output stage
  logic output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      output_valid    <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (advance) begin
      output_valid    <= choice_valid;
      candidate_valid <= choice_valid & issued;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair_bytes         <= choice_bytes;
      candidate_position <= chosen_position;
      candidate_distance <= chosen_distance;
    end
  end

  // Stream flow: the pipe never waits for the extender. It waits while dst
  // holds the packer, so that no candidate arrives that the packer could not
  // take in time, and when the literal store is full.
  assign advance     = ~(output_valid & (store_block | output_hold));
  assign stream_take = output_valid & advance;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stream_position <= '0;
    end else if (stream_take) begin
      stream_position <= stream_position + 13'd2;
    end
  end

endmodule
