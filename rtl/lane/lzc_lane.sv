// Lane partition. Every stream port meets a register inside the lane: inputs
// land in flops, a four-word buffer takes source words, a two-word output
// stage drives dst from flops, and the ready outputs are flops. Commands go
// to the lane control, which runs one engine at a time on the page buffer.

module lzc_lane #(
  parameter int DECODE_OPS = 2
) (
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

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // Reset
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // Ready outputs are held low while reset_n is low and for one cycle after.
  // Taking rst_core_n into their next state as well keeps them low from the
  // first cycle of the internal reset, not one cycle into it.
  logic ready_allowed;

  assign ready_allowed = rst_core_n & reset_n;

  // Command port
  // cmd_ready is raised at most every other cycle. The lane sees a command
  // one cycle after taking it, so this keeps a second command off the port.
  logic        command_valid_port;
  logic        command_mode;
  logic [12:0] command_length;
  logic [7:0]  command_tag;
  logic        command_ready_sent;
  logic        command_taken;
  logic        command_idle;

  always_ff @(posedge clk_core) begin
    command_valid_port <= cmd_valid;
    command_mode       <= cmd_mode;
    command_length     <= cmd_length;
    command_tag        <= cmd_tag;
    command_ready_sent <= cmd_ready;
  end

  assign command_taken = command_valid_port & command_ready_sent;

  always_ff @(posedge clk_core) begin
    cmd_ready <= ready_allowed & command_idle & ~cmd_ready & ~command_taken;
  end

  // Source port and buffer
  // src_ready for the next cycle assumes a word is arriving now and another
  // comes in the next cycle, so four entries never overflow and a steady
  // stream still flows at one word a cycle.
  logic        source_valid_port;
  logic [63:0] source_data_port;
  logic        source_ready_sent;
  logic        source_push;
  logic        source_pop;
  logic [63:0] source_words [4];
  logic [1:0]  source_write_pointer;
  logic [1:0]  source_read_pointer;
  logic [2:0]  source_count;
  logic [2:0]  source_count_next;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;

  always_ff @(posedge clk_core) begin
    source_valid_port <= src_valid;
    source_data_port  <= src_data;
    source_ready_sent <= src_ready;
  end

  assign source_push       = source_valid_port & source_ready_sent;
  assign source_pop        = in_valid & in_ready;
  assign source_count_next = source_count + {2'd0, source_push} - {2'd0, source_pop};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      source_write_pointer <= '0;
      source_read_pointer  <= '0;
      source_count         <= '0;
    end else begin
      if (source_push) begin
        source_write_pointer <= source_write_pointer + 2'd1;
      end
      if (source_pop) begin
        source_read_pointer <= source_read_pointer + 2'd1;
      end
      source_count <= source_count_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (source_push) begin
      source_words[source_write_pointer] <= source_data_port;
    end
  end

  always_ff @(posedge clk_core) begin
    src_ready <= ready_allowed & (source_count_next + {2'd0, src_ready} <= 3'd3);
  end

  assign in_valid = (source_count != 3'd0);
  assign in_data  = source_words[source_read_pointer];

  // Destination output stage
  // dst_ready steers the output register directly. A registered copy would
  // arrive a cycle late and let a word be taken twice or skipped.
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_push;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        output_advance;
  logic        out_last_taken;

  assign out_ready      = ~hold_valid;
  assign out_push       = out_valid & out_ready;
  assign output_advance = ~dst_valid | dst_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dst_valid  <= 1'b0;
      hold_valid <= 1'b0;
    end else if (output_advance) begin
      dst_valid  <= hold_valid | out_push;
      hold_valid <= 1'b0;
    end else if (out_push) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dst_last <= 1'b0;
    end else if (output_advance) begin
      dst_last <= hold_valid ? hold_last : out_last & out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_advance) begin
      dst_data <= hold_valid ? hold_data : out_data;
    end
    if (!hold_valid) begin
      hold_data <= out_data;
      hold_last <= out_last & out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_last_taken <= 1'b0;
    end else begin
      out_last_taken <= dst_valid & dst_ready & dst_last;
    end
  end

  // Lane control
  logic        compress_start;
  logic        compress_src_valid;
  logic        compress_src_ready;
  logic        compress_dst_valid;
  logic        compress_dst_ready;
  logic [63:0] compress_dst_data;
  logic        compress_dst_last;
  logic        compress_done;
  logic [2:0]  compress_done_status;
  logic [12:0] compress_done_length;
  logic        compress_pb_write_enable;
  logic [11:0] compress_pb_write_address;
  logic [63:0] compress_pb_write_data;
  logic [7:0]  compress_pb_write_bytes;
  logic        compress_pb_read0_enable;
  logic [11:0] compress_pb_read0_address;
  logic        compress_pb_read1_enable;
  logic [11:0] compress_pb_read1_address;

  logic        expand_start;
  logic [12:0] expand_length;
  logic        expand_src_valid;
  logic        expand_src_ready;
  logic        expand_dst_valid;
  logic        expand_dst_ready;
  logic [63:0] expand_dst_data;
  logic        expand_done;
  logic [2:0]  expand_done_status;
  logic [12:0] expand_done_length;
  logic        expand_pb_write_enable;
  logic [11:0] expand_pb_write_address;
  logic [63:0] expand_pb_write_data;
  logic [7:0]  expand_pb_write_bytes;
  logic        expand_pb_read0_enable;
  logic [11:0] expand_pb_read0_address;
  logic        expand_pb_read1_enable;
  logic [11:0] expand_pb_read1_address;

  logic        pb_write_enable;
  logic [11:0] pb_write_address;
  logic [63:0] pb_write_data;
  logic [7:0]  pb_write_bytes;
  logic        pb_read0_enable;
  logic [11:0] pb_read0_address;
  logic [63:0] pb_read0_data;
  logic        pb_read1_enable;
  logic [11:0] pb_read1_address;
  logic [63:0] pb_read1_data;

  lzc_lane_ctrl u_lane_ctrl (
    .clk                       (clk_core),
    .rst_n                     (reset_n),
    .command_valid             (command_taken),
    .command_mode              (command_mode),
    .command_length            (command_length),
    .command_tag               (command_tag),
    .command_idle              (command_idle),
    .in_valid                  (in_valid),
    .in_ready                  (in_ready),
    .out_valid                 (out_valid),
    .out_ready                 (out_ready),
    .out_data                  (out_data),
    .out_last                  (out_last),
    .out_last_taken            (out_last_taken),
    .rsp_valid                 (rsp_valid),
    .rsp_ready                 (rsp_ready),
    .rsp_status                (rsp_status),
    .rsp_length                (rsp_length),
    .rsp_tag                   (rsp_tag),
    .compress_start            (compress_start),
    .compress_src_valid        (compress_src_valid),
    .compress_src_ready        (compress_src_ready),
    .compress_dst_valid        (compress_dst_valid),
    .compress_dst_ready        (compress_dst_ready),
    .compress_dst_data         (compress_dst_data),
    .compress_dst_last         (compress_dst_last),
    .compress_done             (compress_done),
    .compress_done_status      (compress_done_status),
    .compress_done_length      (compress_done_length),
    .compress_pb_write_enable  (compress_pb_write_enable),
    .compress_pb_write_address (compress_pb_write_address),
    .compress_pb_write_data    (compress_pb_write_data),
    .compress_pb_write_bytes   (compress_pb_write_bytes),
    .compress_pb_read0_enable  (compress_pb_read0_enable),
    .compress_pb_read0_address (compress_pb_read0_address),
    .compress_pb_read1_enable  (compress_pb_read1_enable),
    .compress_pb_read1_address (compress_pb_read1_address),
    .expand_start              (expand_start),
    .expand_length             (expand_length),
    .expand_src_valid          (expand_src_valid),
    .expand_src_ready          (expand_src_ready),
    .expand_dst_valid          (expand_dst_valid),
    .expand_dst_ready          (expand_dst_ready),
    .expand_dst_data           (expand_dst_data),
    .expand_done               (expand_done),
    .expand_done_status        (expand_done_status),
    .expand_done_length        (expand_done_length),
    .expand_pb_write_enable    (expand_pb_write_enable),
    .expand_pb_write_address   (expand_pb_write_address),
    .expand_pb_write_data      (expand_pb_write_data),
    .expand_pb_write_bytes     (expand_pb_write_bytes),
    .expand_pb_read0_enable    (expand_pb_read0_enable),
    .expand_pb_read0_address   (expand_pb_read0_address),
    .expand_pb_read1_enable    (expand_pb_read1_enable),
    .expand_pb_read1_address   (expand_pb_read1_address),
    .pb_write_enable           (pb_write_enable),
    .pb_write_address          (pb_write_address),
    .pb_write_data             (pb_write_data),
    .pb_write_bytes            (pb_write_bytes),
    .pb_read0_enable           (pb_read0_enable),
    .pb_read0_address          (pb_read0_address),
    .pb_read1_enable           (pb_read1_enable),
    .pb_read1_address          (pb_read1_address)
  );

  // Page buffer
  lzc_page_buffer u_page_buffer (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (pb_write_enable),
    .write_address (pb_write_address),
    .write_data    (pb_write_data),
    .write_bytes   (pb_write_bytes),
    .read0_enable  (pb_read0_enable),
    .read0_address (pb_read0_address),
    .read0_data    (pb_read0_data),
    .read1_enable  (pb_read1_enable),
    .read1_address (pb_read1_address),
    .read1_data    (pb_read1_data)
  );

  // Engines
  lzc_compress_engine u_compress_engine (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .start            (compress_start),
    .src_valid        (compress_src_valid),
    .src_ready        (compress_src_ready),
    .src_data         (in_data),
    .pb_write_enable  (compress_pb_write_enable),
    .pb_write_address (compress_pb_write_address),
    .pb_write_data    (compress_pb_write_data),
    .pb_write_bytes   (compress_pb_write_bytes),
    .pb_read0_enable  (compress_pb_read0_enable),
    .pb_read0_address (compress_pb_read0_address),
    .pb_read0_data    (pb_read0_data),
    .pb_read1_enable  (compress_pb_read1_enable),
    .pb_read1_address (compress_pb_read1_address),
    .pb_read1_data    (pb_read1_data),
    .dst_valid        (compress_dst_valid),
    .dst_ready        (compress_dst_ready),
    .dst_data         (compress_dst_data),
    .dst_last         (compress_dst_last),
    .done             (compress_done),
    .done_status      (compress_done_status),
    .done_length      (compress_done_length)
  );

  // An expand page always ends at word 512, which the lane control counts
  // itself, so the engine's last flag is left open.
  lzc_expand_engine #(
    .DECODE_OPS (DECODE_OPS)
  ) u_expand_engine (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .start            (expand_start),
    .length           (expand_length),
    .src_valid        (expand_src_valid),
    .src_ready        (expand_src_ready),
    .src_data         (in_data),
    .pb_write_enable  (expand_pb_write_enable),
    .pb_write_address (expand_pb_write_address),
    .pb_write_data    (expand_pb_write_data),
    .pb_write_bytes   (expand_pb_write_bytes),
    .pb_read0_enable  (expand_pb_read0_enable),
    .pb_read0_address (expand_pb_read0_address),
    .pb_read0_data    (pb_read0_data),
    .pb_read1_enable  (expand_pb_read1_enable),
    .pb_read1_address (expand_pb_read1_address),
    .pb_read1_data    (pb_read1_data),
    .dst_valid        (expand_dst_valid),
    .dst_ready        (expand_dst_ready),
    .dst_data         (expand_dst_data),
    .dst_last         (),
    .done             (expand_done),
    .done_status      (expand_done_status),
    .done_length      (expand_done_length)
  );

endmodule
