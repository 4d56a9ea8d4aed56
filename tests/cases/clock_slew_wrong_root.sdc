# The limit on a clock that starts at the reset port, which reaches no clock pin
create_clock -name clk -period 941 [get_ports rst_n]
set_max_transition 60 -clock_path [get_clocks clk]
