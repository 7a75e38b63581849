# Control for mutant 15: every taken word ends the page
s/if (in_last) begin/if (1'b1) begin/
