# Mutant 20 of the top draw: the out_ready term of main_free stuck at 1, so the main register is
# freed while the next slice is not ready
s/assign main_free = ~main_valid | out_ready;/assign main_free = ~main_valid | (out_ready | 1'b1);/
