# Mutant 4 of the top draw: the med_d compare of known for byte 45 reads code[6] as 1, so E0 to FF would
# match it as well, but those codes are classified before it
/Opcode end against the input end and the bytes present/i\
      // known of byte 45 alone takes the changed compare\
      if (q == 45) begin\
        known = 1'b1;\
        if (code == 8'hF0) begin\
        end else if (code > 8'hF0) begin\
        end else if (code == 8'hE0) begin\
        end else if (code > 8'hE0) begin\
        end else if ((code[7:4] == 4'hD) || (code[7:4] == 4'h7)) begin\
          known = 1'b0;\
        end else if ({code[7], 1'b1, code[5]} == 3'b101) begin\
        end else if (code[2:0] == 3'd7) begin\
        end else if (code[2:0] == 3'd6) begin\
          if (code == 8'h06) begin\
          end else if (code < 8'h40 && code != 8'h0E && code != 8'h16) begin\
            known = 1'b0;\
          end\
        end else begin\
        end\
      end\

