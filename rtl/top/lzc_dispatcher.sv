// Lane scheduler and slot bookkeeping. The oldest descriptor goes to the
// lowest idle lane, whose slots it owns until its completion record is queued.
// The page is fetched into the input slot, run through the lane into the
// output slot, and stored from whichever slot the response calls for. Raw
// expand pages skip the lane, and faulty descriptors complete at the head.

module lzc_dispatcher (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             desc_valid,
  input  logic             desc_error,
  input  logic [34:0]      desc_source,
  input  logic [34:0]      desc_destination,
  input  logic [12:0]      desc_length,
  input  logic             desc_expand,
  input  logic [7:0]       desc_tag,
  output logic             desc_pop,

  output logic             cmpl_push,
  output logic [2:0]       cmpl_status,
  output logic [12:0]      cmpl_length,
  output logic [7:0]       cmpl_tag,
  input  logic             cmpl_full,

  output logic [3:0]       read_start,
  output logic [34:0]      read_address,
  output logic [7:0]       read_beats,
  input  logic [3:0]       read_done,
  input  logic [3:0]       read_error,

  output logic [3:0]       gin_start,
  output logic [9:0]       gin_words,
  output logic [7:0]       gin_beats,
  output logic [3:0]       gout_start,
  input  logic [3:0]       gout_done,

  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][21:0] cmd_data,
  input  logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_ready,
  input  logic [3:0][23:0] rsp_data,

  output logic             job_start,
  output logic [1:0]       job_lane,
  output logic             job_input,
  output logic [34:0]      job_address,
  output logic [7:0]       job_beats,
  output logic [4:0]       job_tail,
  input  logic             job_done,
  input  logic             job_error
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] READ       = 3'd1;
  localparam logic [2:0] RUN        = 3'd2;
  localparam logic [2:0] WRITE_WAIT = 3'd3;
  localparam logic [2:0] WRITE      = 3'd4;
  localparam logic [2:0] DONE       = 3'd5;

  localparam logic [2:0] STATUS_OK           = 3'd0;
  localparam logic [2:0] STATUS_RAW          = 3'd1;
  localparam logic [2:0] STATUS_BUS_ERROR    = 3'd3;
  localparam logic [2:0] STATUS_DESC_ERROR   = 3'd4;

  logic [3:0][2:0]  state;
  logic [3:0][7:0]  tag;
  logic [3:0]       expand;
  logic [3:0][12:0] length;
  logic [3:0][34:0] destination;
  logic [3:0][2:0]  status;
  logic [3:0][12:0] result_length;
  logic [3:0]       rsp_seen;
  logic [3:0]       out_seen;
  logic [3:0]       store_input;
  logic [3:0][7:0]  store_beats;
  logic [3:0][4:0]  store_tail;
  logic             writer_busy;

  // Head of the descriptor queue
  // Pop and push leave flops, so the queue is not looked at in the cycle after
  // a pop, and pushes are spaced to keep the completion level exact.
  logic       head_ready;
  logic       idle_found;
  logic [1:0] idle_lane;
  logic       dispatch;
  logic       cmpl_room;
  logic       done_found;
  logic [1:0] done_lane;
  logic       error_complete;
  logic       lane_complete;

  always_comb begin
    idle_found = 1'b0;
    idle_lane  = 2'd0;
    done_found = 1'b0;
    done_lane  = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (state[i] == IDLE) begin
        idle_found = 1'b1;
        idle_lane  = i[1:0];
      end
      if (state[i] == DONE) begin
        done_found = 1'b1;
        done_lane  = i[1:0];
      end
    end
  end

  assign head_ready     = desc_valid & ~desc_pop;
  assign dispatch       = head_ready & ~desc_error & idle_found;
  assign cmpl_room      = ~cmpl_full & ~cmpl_push;
  assign lane_complete  = cmpl_room & done_found;
  assign error_complete = cmpl_room & ~done_found & head_ready & desc_error;

  // Write engine jobs
  logic       store_found;
  logic [1:0] store_lane;

  always_comb begin
    store_found = 1'b0;
    store_lane  = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (state[i] == WRITE_WAIT) begin
        store_found = 1'b1;
        store_lane  = i[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pop     <= 1'b0;
      cmpl_push    <= 1'b0;
      cmpl_status  <= 3'd0;
      cmpl_length  <= 13'd0;
      cmpl_tag     <= 8'd0;
      read_start   <= 4'b0000;
      read_address <= 35'd0;
      read_beats   <= 8'd0;
      gin_start    <= 4'b0000;
      gin_words    <= 10'd0;
      gin_beats    <= 8'd0;
      gout_start   <= 4'b0000;
      job_start    <= 1'b0;
      job_lane     <= 2'd0;
      job_input    <= 1'b0;
      job_address  <= 35'd0;
      job_beats    <= 8'd0;
      job_tail     <= 5'd0;
      writer_busy  <= 1'b0;
    end else begin
      desc_pop   <= dispatch | error_complete;
      cmpl_push  <= lane_complete | error_complete;
      read_start <= 4'b0000;
      gin_start  <= 4'b0000;
      gout_start <= 4'b0000;
      job_start  <= 1'b0;

      // Completion records
      if (lane_complete) begin
        cmpl_status <= status[done_lane];
        cmpl_length <= result_length[done_lane];
        cmpl_tag    <= tag[done_lane];
      end else if (error_complete) begin
        cmpl_status <= STATUS_DESC_ERROR;
        cmpl_length <= 13'd0;
        cmpl_tag    <= desc_tag;
      end

      // Page fetch
      if (dispatch) begin
        read_start[idle_lane] <= 1'b1;
        read_address          <= desc_source;
        read_beats            <= 8'((desc_length + 13'd31) >> 5);
      end

      // Lane start
      // The length bus to the gearboxes is shared, which works because read
      // completions come one a cycle at most.
      for (int i = 0; i < 4; i++) begin
        if (state[i] == READ && read_done[i] && !read_error[i] &&
            !(expand[i] && length[i] == 13'd4096)) begin
          gin_start[i]  <= 1'b1;
          gout_start[i] <= 1'b1;
          gin_words     <= 10'((length[i] + 13'd7) >> 3);
          gin_beats     <= 8'((length[i] + 13'd31) >> 5);
        end
      end

      // Store jobs, one at a time
      if (job_done) begin
        writer_busy <= 1'b0;
      end else if (!writer_busy && store_found) begin
        writer_busy <= 1'b1;
        job_start   <= 1'b1;
        job_lane    <= store_lane;
        job_input   <= store_input[store_lane];
        job_address <= destination[store_lane];
        job_beats   <= store_beats[store_lane];
        job_tail    <= store_tail[store_lane];
      end
    end
  end

  // Lane states
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cmd_data[i]  = {tag[i], length[i], expand[i]};
      rsp_ready[i] = (state[i] == RUN) & ~rsp_seen[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= '0;
      tag           <= '0;
      expand        <= 4'b0000;
      length        <= '0;
      destination   <= '0;
      status        <= '0;
      result_length <= '0;
      rsp_seen      <= 4'b0000;
      out_seen      <= 4'b0000;
      store_input   <= 4'b0000;
      store_beats   <= '0;
      store_tail    <= '0;
      cmd_valid     <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (cmd_valid[i] && cmd_ready[i]) begin
          cmd_valid[i] <= 1'b0;
        end
        if (rsp_valid[i] && rsp_ready[i]) begin
          rsp_seen[i] <= 1'b1;
        end
        if (gout_done[i]) begin
          out_seen[i] <= 1'b1;
        end

        case (state[i])
          IDLE: begin
            if (dispatch && idle_lane == i[1:0]) begin
              state[i]       <= READ;
              tag[i]         <= desc_tag;
              expand[i]      <= desc_expand;
              length[i]      <= desc_length;
              destination[i] <= desc_destination;
            end
          end

          READ: begin
            if (read_done[i]) begin
              if (read_error[i]) begin
                state[i]         <= DONE;
                status[i]        <= STATUS_BUS_ERROR;
                result_length[i] <= 13'd0;
              end else if (expand[i] && length[i] == 13'd4096) begin
                state[i]         <= WRITE_WAIT;
                status[i]        <= STATUS_OK;
                result_length[i] <= 13'd4096;
                store_input[i]   <= 1'b1;
                store_beats[i]   <= 8'd128;
                store_tail[i]    <= 5'd0;
              end else begin
                state[i]     <= RUN;
                cmd_valid[i] <= 1'b1;
                rsp_seen[i]  <= 1'b0;
                out_seen[i]  <= 1'b0;
              end
            end
          end

          RUN: begin
            if (rsp_valid[i] && rsp_ready[i]) begin
              status[i]        <= 3'(rsp_data[i]);
              result_length[i] <= 13'(rsp_data[i] >> 3);
            end
            if (rsp_seen[i] && out_seen[i]) begin
              if (status[i] == STATUS_RAW) begin
                state[i]         <= WRITE_WAIT;
                result_length[i] <= 13'd4096;
                store_input[i]   <= 1'b1;
                store_beats[i]   <= 8'd128;
                store_tail[i]    <= 5'd0;
              end else if (status[i] == STATUS_OK) begin
                state[i]       <= WRITE_WAIT;
                store_input[i] <= 1'b0;
                if (expand[i]) begin
                  result_length[i] <= 13'd4096;
                  store_beats[i]   <= 8'd128;
                  store_tail[i]    <= 5'd0;
                end else begin
                  store_beats[i] <= 8'((result_length[i] + 13'd31) >> 5);
                  store_tail[i]  <= 5'(result_length[i]);
                end
              end else begin
                state[i]         <= DONE;
                result_length[i] <= 13'd0;
              end
            end
          end

          WRITE_WAIT: begin
            if (!writer_busy && store_found && store_lane == i[1:0]) begin
              state[i] <= WRITE;
            end
          end

          WRITE: begin
            if (job_done) begin
              state[i] <= DONE;
              if (job_error) begin
                status[i]        <= STATUS_BUS_ERROR;
                result_length[i] <= 13'd0;
              end
            end
          end

          default: begin
            if (lane_complete && done_lane == i[1:0]) begin
              state[i] <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
