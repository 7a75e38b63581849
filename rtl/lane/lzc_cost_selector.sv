// First opcode of a match: previous distance, small or medium distance, and the
// part of the match left for continuation opcodes

module lzc_cost_selector (
  input  logic [1:0]  literal_count,
  input  logic [11:0] distance,
  input  logic [12:0] length,
  input  logic        previous_valid,
  input  logic [11:0] previous_distance,
  output logic [23:0] opcode,
  output logic [1:0]  opcode_length,
  output logic [12:0] continuation
);

  localparam logic [11:0] SML_D_DISTANCE = 12'd1535;
  localparam logic [12:0] MED_D_MATCH = 13'd34;

  // Longest first-opcode match by literal count
  logic [12:0] pre_d_limit;
  logic [12:0] sml_d_limit;

  always_comb begin
    case (literal_count)
      2'd0:    pre_d_limit = 13'd0;
      2'd1:    pre_d_limit = 13'd8;
      2'd2:    pre_d_limit = 13'd6;
      default: pre_d_limit = 13'd4;
    endcase
    case (literal_count)
      2'd0:    sml_d_limit = 13'd10;
      2'd1:    sml_d_limit = 13'd8;
      2'd2:    sml_d_limit = 13'd6;
      default: sml_d_limit = 13'd4;
    endcase
  end

  // A first opcode that cannot take the whole match leaves at least 4 bytes
  logic [12:0] length_less4;
  logic        repeat_distance;
  logic        small_distance;
  logic        pre_d_fits;

  assign length_less4    = length - 13'd4;
  assign repeat_distance = previous_valid & (distance == previous_distance);
  assign small_distance  = distance <= SML_D_DISTANCE;
  assign pre_d_fits      = (literal_count != 2'd0) & ((length <= pre_d_limit) | (length >= 13'd7));

  // Opcode choice, first rule that applies
  logic [1:0] kind;
  logic [4:0] match_code;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_PRE_D = 2'd1;
  localparam logic [1:0] KIND_SML_D = 2'd2;
  localparam logic [1:0] KIND_MED_D = 2'd3;

  always_comb begin
    if (repeat_distance & (literal_count == 2'd0)) begin
      kind = KIND_NONE;
    end else if (repeat_distance & pre_d_fits) begin
      kind = KIND_PRE_D;
    end else if (small_distance & (length <= sml_d_limit)) begin
      kind = KIND_SML_D;
    end else if (length <= MED_D_MATCH) begin
      kind = KIND_MED_D;
    end else if (small_distance) begin
      kind = KIND_SML_D;
    end else begin
      kind = KIND_MED_D;
    end
  end

  // Match code M1 - 3 in five bits, from the few values M1 can take
  logic [4:0] length_code;
  logic [4:0] split_code;

  assign length_code = length[4:0] - 5'd3;
  assign split_code  = length[4:0] - 5'd7;

  always_comb begin
    case (kind)
      KIND_PRE_D: begin
        if (length <= pre_d_limit) begin
          match_code = length_code;
        end else if (length_less4 < pre_d_limit) begin
          match_code = split_code;
        end else begin
          match_code = 5'(pre_d_limit - 13'd3);
        end
      end
      KIND_SML_D: begin
        match_code = (length <= sml_d_limit) ? length_code : 5'(sml_d_limit - 13'd3);
      end
      KIND_MED_D: begin
        if (length <= MED_D_MATCH) begin
          match_code = length_code;
        end else begin
          match_code = (length_less4 < MED_D_MATCH) ? split_code : 5'd31;
        end
      end
      default: begin
        match_code = '0;
      end
    endcase
  end

  // Continuation length, each choice subtracted in parallel
  logic [12:0] length_less_pre_d;
  logic [12:0] length_less_sml_d;
  logic [12:0] length_less_med_d;

  assign length_less_pre_d = length - pre_d_limit;
  assign length_less_sml_d = length - sml_d_limit;
  assign length_less_med_d = length - MED_D_MATCH;

  always_comb begin
    continuation = '0;
    case (kind)
      KIND_NONE: begin
        continuation = length;
      end
      KIND_PRE_D: begin
        if (length > pre_d_limit) begin
          continuation = (length_less4 < pre_d_limit) ? 13'd4 : length_less_pre_d;
        end
      end
      KIND_SML_D: begin
        if (length > sml_d_limit) begin
          continuation = length_less_sml_d;
        end
      end
      default: begin
        if (length > MED_D_MATCH) begin
          continuation = (length_less4 < MED_D_MATCH) ? 13'd4 : length_less_med_d;
        end
      end
    endcase
  end

  // Encoding
  logic [13:0] med_d_word;

  assign med_d_word = {distance, match_code[1:0]};

  always_comb begin
    case (kind)
      KIND_PRE_D: begin
        opcode        = {16'd0, literal_count, match_code[2:0], 3'd6};
        opcode_length = 2'd1;
      end
      KIND_SML_D: begin
        opcode        = {8'd0, distance[7:0], literal_count, match_code[2:0], distance[10:8]};
        opcode_length = 2'd2;
      end
      KIND_MED_D: begin
        opcode        = {2'd0, med_d_word, 3'b101, literal_count, match_code[4:2]};
        opcode_length = 2'd3;
      end
      default: begin
        opcode        = '0;
        opcode_length = 2'd0;
      end
    endcase
  end

endmodule
