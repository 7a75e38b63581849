// NoC write engine. It stores one page at a time from a lane's output slot, or
// for raw pages from the input slot over the registered crossing, in bursts of
// up to 16 beats that never cross 4 KB. Slot reads run ahead of W on five
// credits, and each beat waits in a five-entry store until the W port register
// takes it. The page is done when every burst has its B response.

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
  logic        partial_tail;
  logic [31:0] tail_strobe;

  // Job registers
  // The strobes of a partial last beat are kept ready in flops, so the W
  // strobe register sees only its load multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane         <= 2'd0;
      from_input   <= 1'b0;
      partial_tail <= 1'b0;
      tail_strobe  <= 32'd0;
    end else if (job_start) begin
      lane         <= job_lane;
      from_input   <= job_input;
      partial_tail <= (job_tail != 5'd0);
      tail_strobe  <= ~(32'hFFFF_FFFF << job_tail);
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

  // noc_awready only clears the valid flop. An AW is issued into an empty port
  // register, so the cycle after an issue never issues and the registered
  // burst size and next 4 KB page are never stale when used.
  assign aw_issue = aw_burst_valid & ~noc_awvalid;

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
      aw_burst_valid <= (aw_left != 8'd0) & ~job_start;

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
  // A credit comes back in the cycle after its beat has entered the W port
  // register, five cycles after its grant while W flows. Five credits keep a
  // slot read going every cycle and bound the store to five beats.
  logic [7:0]  read_left;
  logic [6:0]  page_beat;
  logic [3:0]  burst_beat;
  logic [2:0]  credits;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_last;
  logic [2:0]  stage_tail;
  logic        beat_last;
  logic        beat_tail;
  logic        loaded;
  logic        w_taken;

  assign wread_request = active & (read_left != 8'd0) & (credits != 3'd0);
  assign beat_last     = (burst_beat == 4'd15) | (page_beat == 7'd127) | (read_left == 8'd1);
  assign beat_tail     = (read_left == 8'd1) & partial_tail;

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

      credits     <= credits - {2'd0, wread_grant} + {2'd0, loaded};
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

  // W store
  // Every beat is written into the store, and the port register takes the
  // oldest stored beat it does not hold yet, or the incoming beat. The store
  // sees a load only a cycle later through loaded, so in that cycle it skips
  // the entry just loaded and then frees it. This keeps noc_wready to the
  // port register load enables and the loaded and w_taken flops.
  wire  [255:0] store_data [5];
  wire  [4:0]   store_last;
  wire  [4:0]   store_partial;
  logic [4:0]   store_fill;
  logic [4:0]   store_head;
  logic [2:0]   store_count;
  logic [4:0]   next_select;
  logic         push;
  logic [255:0] push_data;
  logic         from_store;
  logic         port_free;
  logic         next_valid;
  logic [255:0] next_data;
  logic         next_last;
  logic         next_partial;
  logic [255:0] stored_data;
  logic         stored_last;
  logic         stored_partial;

  assign push        = stage_valid[2];
  assign push_data   = from_input ? crossing_q : read_q;
  assign next_select = loaded ? {store_head[3:0], store_head[4]} : store_head;
  assign from_store  = (store_count != {2'd0, loaded});
  assign next_valid  = from_store | push;
  assign port_free   = ~noc_wvalid | noc_wready;

  for (genvar e = 0; e < 5; e++) begin : g_store
    logic         store_clock;
    logic [255:0] data;
    logic         last;
    logic         partial;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((push & store_fill[e]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      data    <= push_data;
      last    <= stage_last[2];
      partial <= stage_tail[2];
    end

    assign store_data[e]    = data;
    assign store_last[e]    = last;
    assign store_partial[e] = partial;
  end

  always_comb begin
    stored_data    = '0;
    stored_last    = 1'b0;
    stored_partial = 1'b0;
    for (int e = 0; e < 5; e++) begin
      stored_data    = stored_data | (store_data[e] & {256{next_select[e]}});
      stored_last    = stored_last | (store_last[e] & next_select[e]);
      stored_partial = stored_partial | (store_partial[e] & next_select[e]);
    end
  end

  assign next_data    = from_store ? stored_data : push_data;
  assign next_last    = from_store ? stored_last : stage_last[2];
  assign next_partial = from_store ? stored_partial : stage_tail[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_fill  <= 5'b00001;
      store_head  <= 5'b00001;
      store_count <= 3'd0;
    end else begin
      if (push) begin
        store_fill <= {store_fill[3:0], store_fill[4]};
      end
      store_head  <= next_select;
      store_count <= store_count + {2'd0, push} - {2'd0, loaded};
    end
  end

  // W port registers
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_wvalid <= 1'b0;
    end else if (port_free) begin
      noc_wvalid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_wlast <= 1'b0;
      noc_wstrb <= 32'd0;
      loaded    <= 1'b0;
      w_taken   <= 1'b0;
    end else begin
      loaded  <= port_free & next_valid;
      w_taken <= noc_wvalid & noc_wready;
      if (port_free) begin
        noc_wlast <= next_last;
        noc_wstrb <= next_partial ? tail_strobe : 32'hFFFF_FFFF;
      end
    end
  end

  logic wdata_clock;

  lzc_icg u_wdata_gate (
    .clk         (clk),
    .enable      (next_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (port_free) begin
      noc_wdata <= next_data;
    end
  end

  // B responses and page completion
  // The B handshake is registered before it is counted, to keep noc_bvalid
  // off the counter.
  logic [7:0] w_left;
  logic       response_valid;
  logic       response_error;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_bready <= 1'b0;
    end else begin
      noc_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= noc_bvalid & noc_bready;
      response_error <= noc_bvalid & noc_bready & noc_bresp_error;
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
      job_done    <= 1'b0;
      bursts_open <= bursts_open + {7'd0, aw_issue} - {7'd0, response_valid};

      if (job_start) begin
        active    <= 1'b1;
        w_left    <= job_beats;
        job_error <= 1'b0;
      end else begin
        if (w_taken) begin
          w_left <= w_left - 8'd1;
        end
        if (response_error) begin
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
