// No dst word of a lane waits at its output gearbox or behind the spine slice, when every
// lane keeps to lane_quiet.sv (assumed here, proved on the lane by slices.sh lane_quiet)

module top_paths (
  input       clock,
  input       rst_core_n,
  input [3:0] lane_cmd_ready,
  input [3:0] lane_dst_valid,
  input [3:0] lane_dst_last
);

  wire [3:0] spine_valid;
  wire [3:0] gearbox_ready;
  wire [3:0] port_valid;
  wire [3:0] spine_ready;
  wire [3:0] lane_cmd_valid;
  wire [3:0] lane_dst_ready;

  // Cut lanes and internal signals are ports of the prepared top
  lzc_top u_top (
    .clk_core(clock), .rst_core_n(rst_core_n), .test_mode(1'b0), .scan_en(1'b0),
    .\g_path[0].u_spine_stage.u_dst.main_valid (spine_valid[0]),
    .\g_path[0].u_gearbox_out.in_ready (gearbox_ready[0]),
    .\g_path[0].u_lane_port.u_dst.main_valid (port_valid[0]),
    .\g_path[0].u_spine_stage.u_dst.ready_q (spine_ready[0]),
    .\u_lane0.cmd_valid (lane_cmd_valid[0]),
    .\u_lane0.cmd_ready (lane_cmd_ready[0]),
    .\u_lane0.dst_valid (lane_dst_valid[0]),
    .\u_lane0.dst_ready (lane_dst_ready[0]),
    .\u_lane0.dst_last (lane_dst_last[0]),
    .\g_path[1].u_spine_stage.u_dst.main_valid (spine_valid[1]),
    .\g_path[1].u_gearbox_out.in_ready (gearbox_ready[1]),
    .\g_path[1].u_lane_port.u_dst.main_valid (port_valid[1]),
    .\g_path[1].u_spine_stage.u_dst.ready_q (spine_ready[1]),
    .\u_lane1.cmd_valid (lane_cmd_valid[1]),
    .\u_lane1.cmd_ready (lane_cmd_ready[1]),
    .\u_lane1.dst_valid (lane_dst_valid[1]),
    .\u_lane1.dst_ready (lane_dst_ready[1]),
    .\u_lane1.dst_last (lane_dst_last[1]),
    .\g_path[2].u_spine_stage.u_dst.main_valid (spine_valid[2]),
    .\g_path[2].u_gearbox_out.in_ready (gearbox_ready[2]),
    .\g_path[2].u_lane_port.u_dst.main_valid (port_valid[2]),
    .\g_path[2].u_spine_stage.u_dst.ready_q (spine_ready[2]),
    .\u_lane2.cmd_valid (lane_cmd_valid[2]),
    .\u_lane2.cmd_ready (lane_cmd_ready[2]),
    .\u_lane2.dst_valid (lane_dst_valid[2]),
    .\u_lane2.dst_ready (lane_dst_ready[2]),
    .\u_lane2.dst_last (lane_dst_last[2]),
    .\g_path[3].u_spine_stage.u_dst.main_valid (spine_valid[3]),
    .\g_path[3].u_gearbox_out.in_ready (gearbox_ready[3]),
    .\g_path[3].u_lane_port.u_dst.main_valid (port_valid[3]),
    .\g_path[3].u_spine_stage.u_dst.ready_q (spine_ready[3]),
    .\u_lane3.cmd_valid (lane_cmd_valid[3]),
    .\u_lane3.cmd_ready (lane_cmd_ready[3]),
    .\u_lane3.dst_valid (lane_dst_valid[3]),
    .\u_lane3.dst_ready (lane_dst_ready[3]),
    .\u_lane3.dst_last (lane_dst_last[3])
  );

  reg       reset_n = 1'b0;
  reg [3:0] quiet = 4'b1111;

  always @(posedge clock) begin
    reset_n <= rst_core_n;
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always @(posedge clock) begin
      if (!reset_n) begin
        quiet[i] <= 1'b1;
      end else if (lane_cmd_valid[i] && lane_cmd_ready[i]) begin
        quiet[i] <= 1'b0;
      end else if (lane_dst_valid[i] && lane_dst_ready[i] && lane_dst_last[i]) begin
        quiet[i] <= 1'b1;
      end
    end
  end

  always @* assume ((quiet & lane_dst_valid) == 4'b0000);

  // Gearbox ready for every waiting word, spine slice ready for every word in the port slice
  always @* assert ((spine_valid & ~gearbox_ready) == 4'b0000);
  always @* assert ((port_valid & ~spine_ready) == 4'b0000);

endmodule
