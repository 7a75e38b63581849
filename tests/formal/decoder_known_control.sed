# Control for mutant 4: known of byte 45 is cleared for 5x codes as well, which are sml_d or pre_d opcodes
/Opcode end against the input end and the bytes present/i\
      // known of byte 45 alone takes the changed compare\
      if (q == 45) begin\
        known = 1'b1;\
        if (code == 8'hF0) begin\
        end else if (code > 8'hF0) begin\
        end else if (code == 8'hE0) begin\
        end else if (code > 8'hE0) begin\
        end else if ((code[7:4] == 4'hD) || (code[7:4] == 4'h5)) begin\
          known = 1'b0;\
        end else if (code[7:5] == 3'b101) begin\
        end else if (code[2:0] == 3'd7) begin\
        end else if (code[2:0] == 3'd6) begin\
          if (code == 8'h06) begin\
          end else if (code < 8'h40 && code != 8'h0E && code != 8'h16) begin\
            known = 1'b0;\
          end\
        end else begin\
        end\
      end\

