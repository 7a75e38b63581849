// NoC write engine. It stores one page at a time from a lane's output slot, or
// for raw pages from the input slot over the registered crossing, in bursts of
// up to 16 beats that never cross 4 KB. Slot reads run ahead of W on five
// credits, one for each cycle from a slot read grant to its W handshake, so W
// beats can go out back to back. The page is done when every burst has its B
// response.

module lzc_noc_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             job_start,
  input  logic [1:0]       job_lane,
  input  logic             job_input,
  input  logic [34:0]      job_address,
  input  logic [7:0]       job_beats,
  input  logic [4:0]       job_tail,
  output logic             job_done,
  output logic             job_error,

  output logic             noc_awvalid,
  input  logic             noc_awready,
  output logic [3:0]       noc_awid,
  output logic [39:0]      noc_awaddr,
  output logic [7:0]       noc_awlen,
  output logic             noc_wvalid,
  input  logic             noc_wready,
  output logic [255:0]     noc_wdata,
  output logic [31:0]      noc_wstrb,
  output logic             noc_wlast,
  input  logic             noc_bvalid,
  output logic             noc_bready,
  input  logic             noc_bresp_error,

  output logic             wread_request,
  output logic [1:0]       wread_lane,
  output logic             wread_input,
  output logic [6:0]       wread_address,
  input  logic             wread_grant,
  input  logic [1:0][255:0] in_read_data,
  input  logic [1:0][255:0] out_read_data
);

  logic        active;
  logic [1:0]  lane;
  logic        from_input;
  logic [4:0]  tail;

  // Job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane       <= 2'd0;
      from_input <= 1'b0;
      tail       <= 5'd0;
    end else if (job_start) begin
      lane       <= job_lane;
      from_input <= job_input;
      tail       <= job_tail;
    end
  end

  assign wread_lane  = lane;
  assign wread_input = from_input;

  // AW bursts
  logic [34:0] aw_address;
  logic [7:0]  aw_left;
  logic [7:0]  aw_burst;
  logic        aw_burst_valid;
  logic [7:0]  aw_size;
  logic [7:0]  aw_to_boundary;
  logic        aw_issue;
  logic [7:0]  bursts_open;
  logic [27:0] aw_next_page;
  logic [7:0]  aw_beat_sum;

  assign aw_beat_sum = {1'b0, aw_address[6:0]} + aw_burst;

  always_comb begin
    aw_to_boundary = 8'd128 - {1'b0, aw_address[6:0]};
    aw_size        = aw_left;
    if (aw_size > 8'd16) begin
      aw_size = 8'd16;
    end
    if (aw_size > aw_to_boundary) begin
      aw_size = aw_to_boundary;
    end
  end

  assign aw_issue = aw_burst_valid & (~noc_awvalid | noc_awready);

  // The registered burst size and next 4 KB page are stale for one cycle
  // after an issue, so the next AW waits a cycle. W does not notice the gap
  // on 16-beat bursts.
  // Each valid and ready flop of the port also takes the reset input itself, so
  // it is low from the first edge that samples rst_core_n low. The other
  // registers follow the registered reset a cycle later, while no transfer can
  // take place.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_awvalid <= 1'b0;
    end else if (aw_issue) begin
      noc_awvalid <= 1'b1;
    end else if (noc_awready) begin
      noc_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_address     <= 35'd0;
      aw_left        <= 8'd0;
      aw_burst       <= 8'd0;
      aw_next_page   <= 28'd0;
      aw_burst_valid <= 1'b0;
      noc_awid       <= 4'd0;
      noc_awaddr     <= 40'd0;
      noc_awlen      <= 8'd0;
    end else begin
      aw_burst       <= aw_size;
      aw_next_page   <= aw_address[34:7] + 28'd1;
      aw_burst_valid <= (aw_left != 8'd0) & ~job_start & ~aw_issue;

      if (job_start) begin
        aw_address <= job_address;
        aw_left    <= job_beats;
      end else if (aw_issue) begin
        aw_address <= aw_beat_sum[7] ? {aw_next_page, 7'd0} : {aw_address[34:7], aw_beat_sum[6:0]};
        aw_left    <= aw_left - aw_burst;
      end

      if (aw_issue) begin
        noc_awid    <= {2'b00, lane};
        noc_awaddr  <= {aw_address, 5'd0};
        noc_awlen   <= aw_burst - 8'd1;
      end
    end
  end

  // Slot reads
  logic [7:0]  read_left;
  logic [6:0]  page_beat;
  logic [3:0]  burst_beat;
  logic [2:0]  credits;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_last;
  logic [2:0]  stage_tail;
  logic        beat_last;
  logic        beat_tail;
  logic        w_taken;

  assign wread_request = active & (read_left != 8'd0) & (credits != 3'd0);
  assign beat_last     = (burst_beat == 4'd15) | (page_beat == 7'd127) | (read_left == 8'd1);
  assign beat_tail     = (read_left == 8'd1) & (tail != 5'd0);
  assign w_taken       = noc_wvalid & noc_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left     <= 8'd0;
      wread_address <= 7'd0;
      page_beat     <= 7'd0;
      burst_beat    <= 4'd0;
      credits       <= 3'd5;
      stage_valid   <= 3'b000;
      stage_last    <= 3'b000;
      stage_tail    <= 3'b000;
    end else begin
      if (job_start) begin
        read_left     <= job_beats;
        wread_address <= 7'd0;
        page_beat     <= job_address[6:0];
        burst_beat    <= 4'd0;
      end else if (wread_grant) begin
        read_left     <= read_left - 8'd1;
        wread_address <= wread_address + 7'd1;
        page_beat     <= page_beat + 7'd1;
        burst_beat    <= beat_last ? 4'd0 : burst_beat + 4'd1;
      end

      credits     <= credits - {2'd0, wread_grant} + {2'd0, w_taken};
      stage_valid <= {stage_valid[1:0], wread_grant};
      stage_last  <= {stage_last[1:0], beat_last};
      stage_tail  <= {stage_tail[1:0], beat_tail};
    end
  end

  // Macro outputs, registered behind one 2:1 mux
  logic [255:0] read_q;
  logic [255:0] crossing_q;
  logic         read_clock;
  logic         crossing_clock;

  lzc_icg u_read_gate (
    .clk         (clk),
    .enable      ((stage_valid[1] & ~from_input) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  lzc_icg u_crossing_gate (
    .clk         (clk),
    .enable      ((stage_valid[1] & from_input) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crossing_clock)
  );

  always_ff @(posedge read_clock) begin
    read_q <= lane[0] ? out_read_data[1] : out_read_data[0];
  end

  always_ff @(posedge crossing_clock) begin
    crossing_q <= lane[0] ? in_read_data[1] : in_read_data[0];
  end

  // W buffer behind the output register
  // The next beat is chosen without looking at noc_wready, which only
  // enables the load, to keep the input's path short.
  wire  [255:0] store_data [4];
  wire  [3:0]   store_last;
  wire  [3:0]   store_tail;
  logic [1:0]   store_head;
  logic [1:0]   store_tail_pointer;
  logic [2:0]   store_count;
  logic         push;
  logic [255:0] push_data;
  logic         out_free;
  logic         from_store;
  logic         next_valid;
  logic         next_last;
  logic         next_tail;
  logic         store_write;
  logic         store_read;
  logic [31:0]  tail_strobe;

  assign push        = stage_valid[2];
  assign push_data   = from_input ? crossing_q : read_q;
  assign from_store  = (store_count != 3'd0);
  assign next_valid  = from_store | push;
  assign next_last   = from_store ? store_last[store_head] : stage_last[2];
  assign next_tail   = from_store ? store_tail[store_head] : stage_tail[2];
  assign out_free    = ~noc_wvalid | noc_wready;
  assign store_read  = out_free & from_store;
  assign store_write = push & ~(out_free & ~from_store);
  assign tail_strobe = ~(32'hFFFF_FFFF << tail);

  for (genvar e = 0; e < 4; e++) begin : g_store
    logic         store_clock;
    logic [255:0] data;
    logic         last;
    logic         partial;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((store_write & (store_tail_pointer == 2'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      data    <= push_data;
      last    <= stage_last[2];
      partial <= stage_tail[2];
    end

    assign store_data[e] = data;
    assign store_last[e] = last;
    assign store_tail[e] = partial;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_wvalid <= 1'b0;
    end else if (out_free) begin
      noc_wvalid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head         <= 2'd0;
      store_tail_pointer <= 2'd0;
      store_count        <= 3'd0;
      noc_wlast          <= 1'b0;
      noc_wstrb          <= 32'd0;
    end else begin
      if (store_write) begin
        store_tail_pointer <= store_tail_pointer + 2'd1;
      end
      if (store_read) begin
        store_head <= store_head + 2'd1;
      end
      store_count <= store_count + {2'd0, store_write} - {2'd0, store_read};

      if (out_free) begin
        noc_wlast  <= next_last;
        noc_wstrb  <= next_tail ? tail_strobe : 32'hFFFF_FFFF;
      end
    end
  end

  logic wdata_clock;

  lzc_icg u_wdata_gate (
    .clk         (clk),
    .enable      ((out_free & next_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    noc_wdata <= from_store ? store_data[store_head] : push_data;
  end

  // B responses and page completion
  logic [7:0] w_left;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_bready <= 1'b0;
    end else begin
      noc_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      w_left      <= 8'd0;
      bursts_open <= 8'd0;
      job_done    <= 1'b0;
      job_error   <= 1'b0;
    end else begin
      job_done   <= 1'b0;
      bursts_open <= bursts_open + {7'd0, aw_issue} - {7'd0, noc_bvalid & noc_bready};

      if (job_start) begin
        active    <= 1'b1;
        w_left    <= job_beats;
        job_error <= 1'b0;
      end else begin
        if (w_taken) begin
          w_left <= w_left - 8'd1;
        end
        if (noc_bvalid && noc_bready && noc_bresp_error) begin
          job_error <= 1'b1;
        end
        if (active && aw_left == 8'd0 && !noc_awvalid && w_left == 8'd0 &&
            bursts_open == 8'd0) begin
          active   <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

endmodule
