# Slice constraints with a lumped 15 fF on the leaf net clknet_leaf_80_clk of the 1.2 clock tree, in place of its extracted wire, as a longer route would give it
source constraints/slice/func.sdc
set_load 15 [get_nets clknet_leaf_80_clk]
