// AXI4-Lite subordinate on clk_cfg. It takes one access at a time, hands it to
// the register file on clk_core by toggling req and answers when ack toggles.
// The core performs an access in the same clk_core edge at which it sees the
// toggle, so ack is visible at the first clk_cfg edge after the toggle, and an
// ack that has not moved by then means the core was in reset and lost it.

module lzc_cfg_bridge (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:2] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:2] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        bridge_up,
  output logic        req,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        core_up,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RESP = 2'd2;

  logic        reset_delay;
  logic        core_up_q;
  logic        core_ok;
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        aw_captured;
  logic        w_captured;
  logic        ar_captured;
  logic        aw_captured_next;
  logic        w_captured_next;
  logic        ar_captured_next;
  logic [9:0]  aw_address;
  logic [9:0]  ar_address;
  logic        aborted;
  logic        aborted_next;
  logic        ack_seen;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        read_ready;
  logic        write_ready;
  logic        issue;
  logic        finish;
  logic        acked;
  logic        accept_next;

  // The core reset input itself only drops the ready flops, at the first
  // clk_cfg edge that samples it low. core_up, registered in the core domain,
  // follows a clk_core cycle later, aborts what the bridge holds and covers
  // the cycle after the reset as well.
  assign core_ok     = core_up & core_up_q;
  assign aw_take     = cfg_awvalid & cfg_awready;
  assign w_take      = cfg_wvalid & cfg_wready;
  assign ar_take     = cfg_arvalid & cfg_arready;
  assign read_ready  = ar_captured;
  assign write_ready = aw_captured & w_captured & ~ar_captured;
  assign acked       = core_up & (ack != ack_seen);

  // Reads go first when both arrive in one cycle, so a half-captured write
  // waits for its other half until the read is answered.
  always_comb begin
    state_next       = state;
    aw_captured_next = aw_captured | aw_take;
    w_captured_next  = w_captured | w_take;
    ar_captured_next = ar_captured | ar_take;
    aborted_next     = aborted;
    issue            = 1'b0;
    finish           = 1'b0;

    if ((aw_captured_next || w_captured_next || ar_captured_next) && !core_up) begin
      aborted_next = 1'b1;
    end

    case (state)
      IDLE: begin
        if ((read_ready || write_ready) && core_ok) begin
          if (aborted) begin
            state_next = RESP;
            finish     = 1'b1;
          end else begin
            state_next = WAIT;
            issue      = 1'b1;
          end
        end
      end
      WAIT: begin
        if (!acked) begin
          aborted_next = 1'b1;
        end
        if (core_ok) begin
          state_next = RESP;
          finish     = 1'b1;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
          state_next   = IDLE;
          // A write still waiting behind the answered read keeps the abort.
          aborted_next = aborted_next & read_ready & (aw_captured | w_captured);
          if (read_ready) begin
            ar_captured_next = 1'b0;
          end else begin
            aw_captured_next = 1'b0;
            w_captured_next  = 1'b0;
          end
        end
      end
    endcase
  end

  assign accept_next = bridge_up & core_up & rst_core_n & (state_next == IDLE);

  // Status towards the core
  always_ff @(posedge clk_cfg) begin
    reset_delay <= rst_cfg_n;
    bridge_up   <= rst_cfg_n & reset_delay;
    core_up_q   <= core_up;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state        <= IDLE;
      aw_captured  <= 1'b0;
      w_captured   <= 1'b0;
      ar_captured  <= 1'b0;
      aborted      <= 1'b0;
      req          <= 1'b0;
      access_write <= 1'b0;
      ack_seen     <= ack;
      cfg_awready  <= 1'b0;
      cfg_wready   <= 1'b0;
      cfg_arready  <= 1'b0;
      cfg_bvalid   <= 1'b0;
      cfg_bresp    <= 2'b00;
      cfg_rvalid   <= 1'b0;
      cfg_rresp    <= 2'b00;
      cfg_rdata    <= 32'd0;
    end else begin
      state       <= state_next;
      aw_captured <= aw_captured_next;
      w_captured  <= w_captured_next;
      ar_captured <= ar_captured_next;
      aborted     <= aborted_next;

      if (!core_up || acked) begin
        ack_seen <= ack;
      end

      if (issue) begin
        req          <= ~req;
        access_write <= write_ready;
      end

      cfg_awready <= accept_next & ~aw_captured_next & ~ar_captured_next;
      cfg_wready  <= accept_next & ~w_captured_next & ~ar_captured_next;
      cfg_arready <= accept_next & ~ar_captured_next & ~aw_captured_next & ~w_captured_next;

      // Responses
      if (finish) begin
        if (read_ready) begin
          cfg_rvalid <= 1'b1;
          cfg_rresp  <= (aborted_next || ack_error) ? 2'b10 : 2'b00;
          cfg_rdata  <= aborted_next ? 32'd0 : ack_rdata;
        end else begin
          cfg_bvalid <= 1'b1;
          cfg_bresp  <= (aborted_next || ack_error) ? 2'b10 : 2'b00;
        end
      end else begin
        if (cfg_bready) begin
          cfg_bvalid <= 1'b0;
        end
        if (cfg_rready) begin
          cfg_rvalid <= 1'b0;
        end
      end
    end
  end

  // Captured access
  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_address <= cfg_awaddr;
    end
    if (ar_take) begin
      ar_address <= cfg_araddr;
    end
    if (w_take) begin
      access_wdata <= cfg_wdata;
      access_wstrb <= cfg_wstrb;
    end
  end

  assign access_word = access_write ? aw_address : ar_address;

endmodule
