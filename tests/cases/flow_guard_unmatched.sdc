# Deliberately bad input for the flow guard: a port and a pin that the slice
# does not have.
source constraints/slice/func.sdc
set_input_delay 100 -clock clk [get_ports no_such_port]
set_false_path -through [get_pins no_such_cell/A]
