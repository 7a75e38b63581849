// Control and status registers with the descriptor and completion queues, on
// clk_core. A register access from the cfg bridge is performed in the edge at
// which the changed req toggle is seen, and ack toggles in that same edge.
// Queue entries sit in gated register banks addressed by read and write pointers.
// The reset input itself (port_rst_n) reaches only core_up, the acknowledge
// flops and the status outputs, so that the bridge and the status pins see the
// core go down at the first edge that samples rst_core_n low; every other
// register follows the registered reset (rst_n) a cycle later.

module lzc_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // cfg bridge
  input  logic         bridge_up,
  input  logic         req,
  input  logic         access_write,
  input  logic [9:0]   access_word,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  output logic         core_up,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,

  // descriptor queue head
  output logic         desc_valid,
  output logic         desc_error,
  output logic [34:0]  desc_source,
  output logic [34:0]  desc_destination,
  output logic [12:0]  desc_length,
  output logic         desc_expand,
  output logic [7:0]   desc_tag,
  input  logic         desc_pop,

  // completion queue tail
  input  logic         cmpl_push,
  input  logic [2:0]   cmpl_status,
  input  logic [12:0]  cmpl_length,
  input  logic [7:0]   cmpl_tag,

  input  logic [3:0]   lane_busy,
  output logic [3:0]   desc_level,
  output logic [3:0]   cmpl_level,
  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4301;

  // Register word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_DESC_SRC_LO = 10'h004;
  localparam logic [9:0] ADDR_DESC_SRC_HI = 10'h005;
  localparam logic [9:0] ADDR_DESC_DST_LO = 10'h006;
  localparam logic [9:0] ADDR_DESC_DST_HI = 10'h007;
  localparam logic [9:0] ADDR_DESC_CTRL   = 10'h008;
  localparam logic [9:0] ADDR_DESC_PUSH   = 10'h009;
  localparam logic [9:0] ADDR_CMPL_HEAD   = 10'h00C;
  localparam logic [9:0] ADDR_CMPL_POP    = 10'h00D;

  // Access detection
  // Every req change is copied into req_seen. It counts as an access only
  // while both domains have been out of reset for a full cycle, so a reset
  // toggling req on either side never looks like a new access.
  logic reset_delay;
  logic bridge_up_q;
  logic req_seen;
  logic access;

  always_ff @(posedge clk) begin
    reset_delay <= rst_n;
    core_up     <= rst_n & reset_delay & port_rst_n;
    bridge_up_q <= bridge_up;
    req_seen    <= req;
  end

  assign access = rst_n & reset_delay & bridge_up & bridge_up_q & (req != req_seen);

  // Staged descriptor
  logic        irq_enable;
  logic [39:0] stage_source;
  logic [39:0] stage_destination;
  logic [12:0] stage_length;
  logic        stage_expand;
  logic [7:0]  stage_tag;
  logic        stage_valid;

  assign stage_valid = (stage_source[4:0] == 5'd0) &
                       (stage_destination[4:0] == 5'd0) &
                       (stage_expand ? (stage_length != 13'd0 && stage_length <= 13'd4096)
                                     : (stage_length == 13'd4096));

  // Queue pointers
  logic [2:0]  desc_write_pointer;
  logic [2:0]  desc_read_pointer;
  logic [2:0]  cmpl_write_pointer;
  logic [2:0]  cmpl_read_pointer;
  logic        desc_full;
  logic        cmpl_empty;

  assign desc_full  = desc_level[3];
  assign cmpl_empty = (cmpl_level == 4'd0);
  assign desc_valid = (desc_level != 4'd0);

  // Register access decode
  logic        strobe_ok;
  logic        write_hit;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic        push;
  logic        pop;
  logic [23:0] cmpl_head;

  assign strobe_ok   = (access_wstrb == 4'hF);

  always_comb begin
    write_hit = 1'b1;
    case (access_word)
      ADDR_CTRL, ADDR_DESC_SRC_LO, ADDR_DESC_SRC_HI, ADDR_DESC_DST_LO,
      ADDR_DESC_DST_HI, ADDR_DESC_CTRL: write_hit = 1'b1;
      ADDR_DESC_PUSH: write_hit = ~desc_full;
      ADDR_CMPL_POP:  write_hit = ~cmpl_empty;
      default:        write_hit = 1'b0;
    endcase
  end

  assign write_error = ~strobe_ok | ~write_hit;
  assign push        = access & access_write & strobe_ok & (access_word == ADDR_DESC_PUSH) & ~desc_full;
  assign pop         = access & access_write & strobe_ok & (access_word == ADDR_CMPL_POP) & ~cmpl_empty;

  always_comb begin
    read_error = 1'b0;
    read_value = 32'd0;
    case (access_word)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {31'd0, irq_enable};
      ADDR_STATUS:      read_value = {12'd0, cmpl_level, 4'd0, desc_level, 4'd0, lane_busy};
      ADDR_DESC_SRC_LO: read_value = stage_source[31:0];
      ADDR_DESC_SRC_HI: read_value = {24'd0, stage_source[39:32]};
      ADDR_DESC_DST_LO: read_value = stage_destination[31:0];
      ADDR_DESC_DST_HI: read_value = {24'd0, stage_destination[39:32]};
      ADDR_DESC_CTRL:   read_value = {stage_tag, 7'd0, stage_expand, 3'd0, stage_length};
      ADDR_CMPL_HEAD:   read_value = cmpl_empty ? 32'd0
                                   : {cmpl_head[23:16], 5'd0, cmpl_head[15:13], 1'b1, 2'd0, cmpl_head[12:0]};
      default:          read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ack       <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= 32'd0;
    end else if (access) begin
      ack       <= ~ack;
      ack_error <= access_write ? write_error : read_error;
      ack_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  // Register writes
  logic register_write;

  assign register_write = access & access_write & strobe_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable        <= 1'b0;
      stage_source      <= 40'd0;
      stage_destination <= 40'd0;
      stage_length      <= 13'd0;
      stage_expand      <= 1'b0;
      stage_tag         <= 8'd0;
    end else if (register_write) begin
      case (access_word)
        ADDR_CTRL:        irq_enable               <= access_wdata[0];
        ADDR_DESC_SRC_LO: stage_source[31:0]       <= access_wdata;
        ADDR_DESC_SRC_HI: stage_source[39:32]      <= access_wdata[7:0];
        ADDR_DESC_DST_LO: stage_destination[31:0]  <= access_wdata;
        ADDR_DESC_DST_HI: stage_destination[39:32] <= access_wdata[7:0];
        ADDR_DESC_CTRL: begin
          stage_length <= access_wdata[12:0];
          stage_expand <= access_wdata[16];
          stage_tag    <= access_wdata[31:24];
        end
        default: ;
      endcase
    end
  end

  // Descriptor queue
  localparam int DESC_BITS = 93;

  wire  [DESC_BITS-1:0] desc_entry [8];
  logic [DESC_BITS-1:0] desc_new;
  logic [DESC_BITS-1:0] desc_head;

  assign desc_new = {~stage_valid, stage_tag, stage_expand, stage_length,
                     stage_destination[39:5], stage_source[39:5]};

  for (genvar i = 0; i < 8; i++) begin : g_desc
    logic                 entry_clock;
    logic [DESC_BITS-1:0] entry;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((push & (desc_write_pointer == 3'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= desc_new;
    end

    assign desc_entry[i] = entry;
  end

  assign desc_head        = desc_entry[desc_read_pointer];
  assign desc_source      = desc_head[34:0];
  assign desc_destination = desc_head[69:35];
  assign desc_length      = desc_head[82:70];
  assign desc_expand      = desc_head[83];
  assign desc_tag         = desc_head[91:84];
  assign desc_error       = desc_head[92];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_pointer <= 3'd0;
      desc_read_pointer  <= 3'd0;
    end else begin
      if (push) begin
        desc_write_pointer <= desc_write_pointer + 3'd1;
      end
      if (desc_pop) begin
        desc_read_pointer <= desc_read_pointer + 3'd1;
      end
    end
  end

  // The level is a status output, so it is 0 from the first edge that samples
  // rst_core_n low.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      desc_level <= 4'd0;
    end else begin
      desc_level <= desc_level + {3'd0, push} - {3'd0, desc_pop};
    end
  end

  // Completion queue
  wire  [23:0] cmpl_entry [8];

  for (genvar i = 0; i < 8; i++) begin : g_cmpl
    logic        entry_clock;
    logic [23:0] entry;

    lzc_icg u_gate (
      .clk         (clk),
      .enable      ((cmpl_push & (cmpl_write_pointer == 3'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {cmpl_tag, cmpl_status, cmpl_length};
    end

    assign cmpl_entry[i] = entry;
  end

  assign cmpl_head = cmpl_entry[cmpl_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_write_pointer <= 3'd0;
      cmpl_read_pointer  <= 3'd0;
    end else begin
      if (cmpl_push) begin
        cmpl_write_pointer <= cmpl_write_pointer + 3'd1;
      end
      if (pop) begin
        cmpl_read_pointer <= cmpl_read_pointer + 3'd1;
      end
    end
  end

  // The level and the interrupt are outputs, so they are 0 from the first edge
  // that samples rst_core_n low.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      cmpl_level <= 4'd0;
      irq        <= 1'b0;
    end else begin
      cmpl_level <= cmpl_level + {3'd0, cmpl_push} - {3'd0, pop};
      irq        <= irq_enable & ~cmpl_empty;
    end
  end

endmodule
