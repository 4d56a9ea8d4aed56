# Slice constraints with a clock-path limit of 20 ps, which no tree of the kit meets
source constraints/slice/func.sdc
set_max_transition 20 -clock_path [get_clocks clk]
