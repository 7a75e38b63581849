// Compress engine of the lane. Input words are written to both page copies and
// queued for the hash stream, which takes one word every four cycles. The hash
// unit feeds candidates to the match extender and pair bytes to the packer; the
// extender commits matches in position order and the packer emits the stream.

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

  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // Input word queue. Ready comes from a flop, so at most three words are
  // ever held, and the page-buffer write takes its data from the queue slot.
  logic [63:0] word_queue [3];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [1:0]  word_after;
  logic [1:0]  word_last;
  logic [2:0]  word_count;
  logic [9:0]  words_accepted;
  logic        word_accept;
  logic        word_pop;
  logic [2:0]  word_count_next;
  logic [9:0]  words_accepted_next;

  assign word_accept         = src_valid & src_ready;
  assign word_after          = (word_read == 2'd2) ? 2'd0 : word_read + 2'd1;
  assign word_count_next     = word_count + {2'd0, word_accept} - {2'd0, word_pop};
  assign words_accepted_next = words_accepted + {9'd0, word_accept};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_write     <= '0;
      word_read      <= '0;
      word_count     <= '0;
      words_accepted <= '0;
      src_ready      <= 1'b0;
    end else begin
      if (word_accept) begin
        word_write <= (word_write == 2'd2) ? 2'd0 : word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_after;
      end
      word_count     <= word_count_next;
      words_accepted <= words_accepted_next;
      src_ready      <= active & (words_accepted_next != 10'd512) & (word_count_next <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      word_queue[word_write] <= src_data;
    end
  end

  // Page-buffer write, both copies, whole words
  logic [9:0]  words_written;
  logic [12:0] read_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pb_write_enable <= 1'b0;
      words_written   <= '0;
      read_limit      <= '0;
    end else begin
      pb_write_enable <= word_accept;
      if (pb_write_enable) begin
        words_written <= words_written + 10'd1;
      end
      if (words_written == 10'd512) begin
        read_limit <= 13'd4096;
      end else if (words_written != 10'd0) begin
        read_limit <= {words_written, 3'd0} - 13'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      pb_write_address <= {words_accepted[8:0], 3'd0};
      word_last        <= word_write;
    end
  end

  assign pb_write_data  = word_queue[word_last];
  assign pb_write_bytes = 8'hFF;

  // Units
  logic        store_block;
  logic        output_hold;
  logic        stream_take;
  logic [15:0] pair_bytes;
  logic        candidate_valid;
  logic [11:0] candidate_position;
  logic [11:0] candidate_distance;
  logic [12:0] stream_position;

  lzc_hash_unit u_hash_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .start              (start),
    .word_valid         (word_count != 3'd0),
    .next_valid         (word_count >= 3'd2),
    .word_data          (word_queue[word_read]),
    .next_data          (word_queue[word_after]),
    .word_pop           (word_pop),
    .store_block        (store_block),
    .output_hold        (output_hold),
    .stream_take        (stream_take),
    .pair_bytes         (pair_bytes),
    .candidate_valid    (candidate_valid),
    .candidate_position (candidate_position),
    .candidate_distance (candidate_distance),
    .stream_position    (stream_position)
  );

  logic        event_valid;
  logic        event_ready;
  logic        event_end;
  logic [11:0] event_position;
  logic [11:0] event_distance;
  logic [12:0] event_length;
  logic [12:0] match_bound;
  logic [12:0] decided_position;
  logic        parse_finished;

  lzc_match_extender u_match_extender (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .stream_take        (stream_take),
    .candidate_valid    (candidate_valid),
    .candidate_position (candidate_position),
    .candidate_distance (candidate_distance),
    .stream_position    (stream_position),
    .read_limit         (read_limit),
    .pb_read0_enable    (pb_read0_enable),
    .pb_read0_address   (pb_read0_address),
    .pb_read0_data      (pb_read0_data),
    .pb_read1_enable    (pb_read1_enable),
    .pb_read1_address   (pb_read1_address),
    .pb_read1_data      (pb_read1_data),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_end          (event_end),
    .event_position     (event_position),
    .event_distance     (event_distance),
    .event_length       (event_length),
    .match_bound        (match_bound),
    .decided_position   (decided_position),
    .parse_finished     (parse_finished)
  );

  lzc_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .stream_take      (stream_take),
    .pair_bytes       (pair_bytes),
    .stream_position  (stream_position),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_end        (event_end),
    .event_position   (event_position),
    .event_distance   (event_distance),
    .event_length     (event_length),
    .match_bound      (match_bound),
    .decided_position (decided_position),
    .parse_finished   (parse_finished),
    .store_block      (store_block),
    .output_hold      (output_hold),
    .dst_valid        (dst_valid),
    .dst_ready        (dst_ready),
    .dst_data         (dst_data),
    .dst_last         (dst_last),
    .done             (done),
    .done_status      (done_status),
    .done_length      (done_length)
  );

endmodule
