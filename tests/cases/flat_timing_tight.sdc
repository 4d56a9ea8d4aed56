# Functional constraints with a setup uncertainty that no path can meet
source constraints/top/func.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
