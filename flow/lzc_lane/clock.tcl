# lzc_lane clock tree hooks
# The lane's tree is the tree builder's own, from clk_core to every flop, clock gate and
# register-file port. Its insertion delay is written into the lane's views for the top.

proc before_clock_tree {} {
}

proc after_clock_tree {} {
  puts "clk_core mean insertion at SS: [format %.1f [mean_clock_arrival clk_core slow]] ps"
}
