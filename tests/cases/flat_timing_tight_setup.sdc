# Cluster top with a setup margin that no layout meets

# Take 400 ps of core_clk's setup uncertainty in place of 30, which leaves the tiles' adder trees
# some 340 ps short, so flat timing must fail setup at SS.
source constraints/npu_cluster.sdc
set_clock_uncertainty -setup 400 [get_clocks core_clk]
