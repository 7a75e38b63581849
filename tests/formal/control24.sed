# Control for mutant 24: a long run that ends a group gives one literal less from the group's window
s/run_count   = run_taken;/run_count   = run_taken - 5'd1;/
