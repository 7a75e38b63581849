# Control for mutant 20: the main register is freed only when it is empty
s/assign main_free = ~main_valid | out_ready;/assign main_free = ~main_valid;/
