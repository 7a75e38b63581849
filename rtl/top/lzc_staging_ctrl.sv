// Access arbitration for the four single-port staging macros. Input macro m
// holds the input slots of lanes m and m+2, output macro m their output slots.
// Every cycle each macro goes to a gearbox first (the two gearboxes take turns),
// and only otherwise to the NoC engines. Macro controls leave flops; output
// macro write data is muxed from the holding buffer of the granted gearbox.

module lzc_staging_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       gin_request,
  input  logic [3:0][6:0]  gin_address,
  output logic [3:0]       gin_grant,

  input  logic [3:0]       gout_request,
  input  logic [3:0][6:0]  gout_address,
  output logic [3:0]       gout_grant,
  input  logic [3:0][255:0] gout_data,

  input  logic             rwrite_request,
  input  logic [1:0]       rwrite_lane,
  input  logic [6:0]       rwrite_address,
  input  logic [255:0]     rwrite_data,
  output logic             rwrite_grant,

  input  logic             wread_request,
  input  logic [1:0]       wread_lane,
  input  logic             wread_input,
  input  logic [6:0]       wread_address,
  output logic             wread_grant,

  output logic [1:0]       in_enable,
  output logic [1:0]       in_write_enable,
  output logic [1:0][7:0]  in_address,
  output logic [255:0]     in_write_data,

  output logic [1:0]       out_enable,
  output logic [1:0]       out_write_enable,
  output logic [1:0][7:0]  out_address,
  output logic [1:0][255:0] out_write_data
);

  logic [1:0] in_prefer_high;
  logic [1:0] out_prefer_high;
  logic [1:0] rwrite_hit;
  logic [1:0] wread_in_hit;
  logic [1:0] wread_out_hit;
  logic [1:0] out_data_lane_high;

  // Grants
  always_comb begin
    gin_grant  = 4'b0000;
    gout_grant = 4'b0000;
    for (int m = 0; m < 2; m++) begin
      if (gin_request[m] && (!gin_request[m+2] || !in_prefer_high[m])) begin
        gin_grant[m] = 1'b1;
      end else if (gin_request[m+2]) begin
        gin_grant[m+2] = 1'b1;
      end
      if (gout_request[m] && (!gout_request[m+2] || !out_prefer_high[m])) begin
        gout_grant[m] = 1'b1;
      end else if (gout_request[m+2]) begin
        gout_grant[m+2] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_hit
    assign rwrite_hit[m]    = rwrite_request & (rwrite_lane[0] == m[0]) &
                              ~gin_request[m] & ~gin_request[m+2];
    assign wread_in_hit[m]  = wread_request & wread_input & (wread_lane[0] == m[0]) &
                              ~gin_request[m] & ~gin_request[m+2] & ~rwrite_hit[m];
    assign wread_out_hit[m] = wread_request & ~wread_input & (wread_lane[0] == m[0]) &
                              ~gout_request[m] & ~gout_request[m+2];
  end

  assign rwrite_grant = |rwrite_hit;
  assign wread_grant  = |wread_in_hit | |wread_out_hit;

  // Macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_enable          <= 2'b00;
      in_write_enable    <= 2'b00;
      out_enable         <= 2'b00;
      out_write_enable   <= 2'b00;
      in_prefer_high     <= 2'b00;
      out_prefer_high    <= 2'b00;
      in_address         <= '0;
      out_address        <= '0;
      out_data_lane_high <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        in_enable[m]       <= gin_grant[m] | gin_grant[m+2] | rwrite_hit[m] | wread_in_hit[m];
        in_write_enable[m] <= rwrite_hit[m];
        if (gin_grant[m]) begin
          in_address[m]     <= {1'b0, gin_address[m]};
          in_prefer_high[m] <= 1'b1;
        end else if (gin_grant[m+2]) begin
          in_address[m]     <= {1'b1, gin_address[m+2]};
          in_prefer_high[m] <= 1'b0;
        end else if (rwrite_hit[m]) begin
          in_address[m] <= {rwrite_lane[1], rwrite_address};
        end else if (wread_in_hit[m]) begin
          in_address[m] <= {wread_lane[1], wread_address};
        end

        out_enable[m]       <= gout_grant[m] | gout_grant[m+2] | wread_out_hit[m];
        out_write_enable[m] <= gout_grant[m] | gout_grant[m+2];
        if (gout_grant[m]) begin
          out_address[m]        <= {1'b0, gout_address[m]};
          out_prefer_high[m]    <= 1'b1;
          out_data_lane_high[m] <= 1'b0;
        end else if (gout_grant[m+2]) begin
          out_address[m]        <= {1'b1, gout_address[m+2]};
          out_prefer_high[m]    <= 1'b0;
          out_data_lane_high[m] <= 1'b1;
        end else if (wread_out_hit[m]) begin
          out_address[m] <= {wread_lane[1], wread_address};
        end
      end
    end
  end

  // Input macro write data, shared by the pair
  logic in_data_clock;

  lzc_icg u_in_data_gate (
    .clk         (clk),
    .enable      (rwrite_grant | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_data_clock)
  );

  always_ff @(posedge in_data_clock) begin
    in_write_data <= rwrite_data;
  end

  // Output macro write data from the granted holding buffer
  assign out_write_data[0] = out_data_lane_high[0] ? gout_data[2] : gout_data[0];
  assign out_write_data[1] = out_data_lane_high[1] ? gout_data[3] : gout_data[1];

endmodule
