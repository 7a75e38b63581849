# Control for top_paths: the dispatcher never starts an output gearbox
s/gout_start\[i\] <= 1'b1;/gout_start[i] <= 1'b0;/
