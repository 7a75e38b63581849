# Control for lane_quiet: a page's last word does not end the lane's output
s/dst_complete <= 1'b1;/dst_complete <= 1'b0;/
