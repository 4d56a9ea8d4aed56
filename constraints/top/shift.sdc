# icefall_ssm, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock tree slew
# Sign-off's bar of 60 ps at the register clock pins holds at every pin of the
# tree and at every corner, so the tree is built to it at the slow corner.
set_max_transition 60 -clock_path [get_clocks clk]

# Test
# scan_en is high through the whole shift, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
# The driver is left out where a timing view is written (::timing_view set
# to 1), because its delay would otherwise go into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# The specification gives the clients 5 fF in functional mode only, and every
# port 10 fF in shift.
set_load 10 [get_ports {clk rst_n scan_en scan_in* scan_out* cfg_* cli_*}]
set_load 20 [get_ports odu_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but the clock and the reset
set inputs [get_ports -filter "direction == input && name != clk && name != rst_n" *]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n stays asynchronous to clk in this mode too, and enters only the first
# stage of the reset synchronizer. Hold is cut there, and setup is replaced by
# the same bound of one functional period on the wire.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
