// NoC read engine. Each lane with a page to fetch gets bursts of up to 16
// beats that never cross a 4 KB boundary, issued one AR at a time, lowest
// lane first. Every R beat is registered as it arrives and written in order of
// arrival into the lane's input slot, chosen by ID. A beat whose slot write
// has to wait moves on into a two-entry buffer.

module lzc_noc_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic [3:0]       start,
  input  logic [34:0]      start_address,
  input  logic [7:0]       start_beats,
  output logic [3:0]       done,
  output logic [3:0]       error,

  output logic             noc_arvalid,
  input  logic             noc_arready,
  output logic [3:0]       noc_arid,
  output logic [39:0]      noc_araddr,
  output logic [7:0]       noc_arlen,

  input  logic             noc_rvalid,
  output logic             noc_rready,
  input  logic [1:0]       noc_rid,
  input  logic [255:0]     noc_rdata,
  input  logic             noc_rresp_error,

  output logic             rwrite_request,
  output logic [1:0]       rwrite_lane,
  output logic [6:0]       rwrite_address,
  output logic [255:0]     rwrite_data,
  input  logic             rwrite_grant
);

  logic [3:0][34:0] ar_address;
  logic [3:0][7:0]  ar_left;
  logic [3:0][7:0]  r_left;
  logic [3:0][6:0]  r_pointer;

  logic [3:0][7:0]  burst;
  logic [3:0]       burst_valid;
  logic [3:0][27:0] next_page;
  logic [3:0][7:0]  beat_sum;
  logic [3:0]       page_wrap;
  logic             ar_issue;
  logic             ar_pending;
  logic [1:0]       ar_lane;

  // Burst sizes and the next 4 KB page, one cycle behind the lane state
  // A new AR is issued only into an empty port register, so the cycle after
  // an issue never issues and the registered values are never stale.
  logic [3:0][7:0] to_boundary;
  logic [3:0][7:0] size;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      to_boundary[i] = 8'd128 - {1'b0, 7'(ar_address[i])};
      size[i]        = ar_left[i];
      if (size[i] > 8'd16) begin
        size[i] = 8'd16;
      end
      if (size[i] > to_boundary[i]) begin
        size[i] = to_boundary[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst       <= '0;
      burst_valid <= 4'b0000;
      next_page   <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        burst[i]       <= size[i];
        next_page[i]   <= 28'(ar_address[i] >> 7) + 28'd1;
        burst_valid[i] <= (ar_left[i] != 8'd0) & ~start[i];
      end
    end
  end

  always_comb begin
    ar_pending = 1'b0;
    ar_lane    = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (burst_valid[i]) begin
        ar_pending = 1'b1;
        ar_lane    = i[1:0];
      end
    end
  end

  // noc_arready only clears the valid flop. The issue logic waits for the
  // port register to empty, which costs one idle cycle between two ARs.
  assign ar_issue = ar_pending & ~noc_arvalid;

  // A burst never crosses 4 KB, so the page number moves only when the beat
  // offset wraps to zero.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_sum[i]  = {1'b0, 7'(ar_address[i])} + burst[i];
      page_wrap[i] = (beat_sum[i] >= 8'd128);
    end
  end

  // The port's valid flop also takes the reset input itself, so it is low from
  // the first edge that samples rst_core_n low. The other registers follow the
  // registered reset a cycle later, while no transfer can take place.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_arvalid <= 1'b0;
    end else if (ar_issue) begin
      noc_arvalid <= 1'b1;
    end else if (noc_arready) begin
      noc_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_arid    <= 4'd0;
      noc_araddr  <= 40'd0;
      noc_arlen   <= 8'd0;
      ar_address  <= '0;
      ar_left     <= '0;
    end else begin
      if (ar_issue) begin
        noc_arid   <= {2'b00, ar_lane};
        noc_araddr <= {ar_address[ar_lane], 5'd0};
        noc_arlen  <= burst[ar_lane] - 8'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (start[i]) begin
          ar_address[i] <= start_address;
          ar_left[i]    <= start_beats;
        end else if (ar_issue && ar_lane == i[1:0]) begin
          ar_address[i] <= page_wrap[i] ? {next_page[i], 7'd0}
                                       : {28'(ar_address[i] >> 7), 7'(beat_sum[i])};
          ar_left[i]    <= ar_left[i] - burst[i];
        end
      end
    end
  end

  // R input register
  // It samples the port in every ready cycle while reads are open, so the R
  // inputs reach flops through the handshake gate at most.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_lane;
  logic         beat_error;
  logic         beat_clock;
  logic         reads_open;

  always_comb begin
    reads_open = 1'b0;
    for (int i = 0; i < 4; i++) begin
      reads_open = reads_open | (r_left[i] != 8'd0);
    end
  end

  lzc_icg u_beat_gate (
    .clk         (clk),
    .enable      ((noc_rready & reads_open) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data  <= noc_rdata;
    beat_lane  <= noc_rid;
    beat_error <= noc_rresp_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= noc_rvalid & noc_rready;
    end
  end

  // R beat buffer
  // A registered beat goes straight to its slot when the buffer is empty and
  // the write is granted, and into the buffer otherwise.
  wire  [255:0] entry_data [2];
  wire  [1:0]   entry_lane [2];
  wire          entry_error [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         stored;
  logic         push;
  logic         pop;
  logic         pop_error;
  logic [1:0]   count_next;

  assign stored     = (count != 2'd0);
  assign pop        = rwrite_grant;
  assign push       = beat_valid & (stored | ~pop);
  assign count_next = count + {1'b0, beat_valid} - {1'b0, pop};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [1:0]   lane;
    logic         response_error;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == e[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data      <= beat_data;
      lane      <= beat_lane;
      response_error <= beat_error;
    end

    assign entry_data[e]  = data;
    assign entry_lane[e]  = lane;
    assign entry_error[e] = response_error;
  end

  // Ready for the next cycle
  // It is set without looking at noc_rvalid, so a ready cycle counts as a
  // beat. Buffer entries, the input register and one beat per ready cycle
  // then never exceed two, and a beat a cycle still passes while every slot
  // write is granted.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      noc_rready <= 1'b0;
    end else begin
      noc_rready <= ({1'b0, count_next} + {2'b00, noc_rready}) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop && stored) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
    end
  end

  // Slot writes
  assign rwrite_request = stored | beat_valid;
  assign rwrite_lane    = stored ? entry_lane[read_pointer] : beat_lane;
  assign rwrite_data    = stored ? entry_data[read_pointer] : beat_data;
  assign pop_error      = stored ? entry_error[read_pointer] : beat_error;
  assign rwrite_address = r_pointer[rwrite_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_left    <= '0;
      r_pointer <= '0;
      error     <= 4'b0000;
      done      <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        done[i] <= 1'b0;
        if (start[i]) begin
          r_left[i]    <= start_beats;
          r_pointer[i] <= 7'd0;
          error[i]     <= 1'b0;
        end else if (pop && rwrite_lane == i[1:0]) begin
          r_left[i]    <= r_left[i] - 8'd1;
          r_pointer[i] <= r_pointer[i] + 7'd1;
          error[i]     <= error[i] | pop_error;
          done[i]      <= (r_left[i] == 8'd1);
        end
      end
    end
  end

endmodule
