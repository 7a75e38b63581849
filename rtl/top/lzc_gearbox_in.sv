// Input gearbox of one lane. It reads the lane's input slot a 256-bit beat at
// a time into two gated buffers and hands the words on 64 bits a cycle, so one
// buffer is refilled while the other drains. A beat is requested as soon as a
// buffer is free; the staging macro returns it two cycles after the grant.

module lzc_gearbox_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [9:0]   start_words,
  input  logic [7:0]   start_beats,

  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data
);

  logic [1:0]   buffer_valid;
  logic [1:0]   buffer_pending;
  logic [1:0]   load_stage1;
  logic [1:0]   load_stage2;
  wire  [255:0] buffer_data [2];
  logic         fill_select;
  logic         drain_select;
  logic [1:0]   word_index;
  logic [9:0]   words_left;
  logic [7:0]   beats_left;
  logic         take_word;
  logic         last_of_buffer;

  // Read requests
  assign read_request = (beats_left != 8'd0) &
                        ~buffer_valid[fill_select] &
                        ~buffer_pending[fill_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left   <= 8'd0;
      read_address <= 7'd0;
      fill_select  <= 1'b0;
    end else if (start) begin
      beats_left   <= start_beats;
      read_address <= 7'd0;
      fill_select  <= 1'b0;
    end else if (read_grant) begin
      beats_left   <= beats_left - 8'd1;
      read_address <= read_address + 7'd1;
      fill_select  <= ~fill_select;
    end
  end

  // Buffer loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage1 <= 2'b00;
      load_stage2 <= 2'b00;
    end else begin
      load_stage1 <= {read_grant & fill_select, read_grant & ~fill_select};
      load_stage2 <= load_stage1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         buffer_clock;
    logic [255:0] beat;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      (load_stage2[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      beat <= read_data;
    end

    assign buffer_data[b] = beat;
  end

  // Word output
  assign out_valid      = buffer_valid[drain_select];
  assign out_data       = buffer_data[drain_select][64*word_index +: 64];
  assign take_word      = out_valid & out_ready;
  assign last_of_buffer = (word_index == 2'd3) | (words_left == 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid   <= 2'b00;
      buffer_pending <= 2'b00;
      drain_select   <= 1'b0;
      word_index     <= 2'd0;
      words_left     <= 10'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_grant && fill_select == b[0]) begin
          buffer_pending[b] <= 1'b1;
        end else if (load_stage2[b]) begin
          buffer_pending[b] <= 1'b0;
        end
        if (load_stage2[b]) begin
          buffer_valid[b] <= 1'b1;
        end else if (take_word && last_of_buffer && drain_select == b[0]) begin
          buffer_valid[b] <= 1'b0;
        end
      end

      if (start) begin
        drain_select <= 1'b0;
        word_index   <= 2'd0;
        words_left   <= start_words;
      end else if (take_word) begin
        words_left <= words_left - 10'd1;
        if (last_of_buffer) begin
          drain_select <= ~drain_select;
          word_index   <= 2'd0;
        end else begin
          word_index <= word_index + 2'd1;
        end
      end
    end
  end

endmodule
