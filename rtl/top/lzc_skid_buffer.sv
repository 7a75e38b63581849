// Valid/ready register slice with a registered ready. DEPTH 2 passes a word
// every cycle through a main and a spare register; DEPTH 1 holds one word and
// runs at half rate, which is enough for command and response traffic. The
// data registers sit behind clock gates instead of load multiplexers.

module lzc_skid_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             main_clock;
  logic             ready_q;
  logic             take_in;

  assign take_in   = in_valid & ready_q;
  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  if (DEPTH == 1) begin : g_single

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        ready_q    <= 1'b0;
      end else begin
        if (take_in) begin
          main_valid <= 1'b1;
        end else if (out_ready) begin
          main_valid <= 1'b0;
        end
        ready_q <= ~(take_in | (main_valid & ~out_ready));
      end
    end

    lzc_icg u_main_gate (
      .clk         (clk),
      .enable      (take_in | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (main_clock)
    );

    always_ff @(posedge main_clock) begin
      main_data <= in_data;
    end

  end else begin : g_double

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             spare_clock;
    logic             main_free;

    assign main_free = ~main_valid | out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid  <= 1'b0;
        spare_valid <= 1'b0;
        ready_q     <= 1'b0;
      end else begin
        if (main_free) begin
          main_valid  <= spare_valid | take_in;
          spare_valid <= 1'b0;
          ready_q     <= 1'b1;
        end else if (take_in) begin
          spare_valid <= 1'b1;
          ready_q     <= 1'b0;
        end else begin
          ready_q <= ~spare_valid;
        end
      end
    end

    lzc_icg u_main_gate (
      .clk         (clk),
      .enable      ((main_free & (spare_valid | take_in)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (main_clock)
    );

    lzc_icg u_spare_gate (
      .clk         (clk),
      .enable      ((take_in & ~main_free) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (spare_clock)
    );

    always_ff @(posedge main_clock) begin
      main_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clock) begin
      spare_data <= in_data;
    end

  end

endmodule
