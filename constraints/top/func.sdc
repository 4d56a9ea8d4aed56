# icefall_ssm, functional mode (ps, fF)

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock tree slew
# Sign-off's bar of 60 ps at the register clock pins holds at every pin of the
# tree and at every corner, so the tree is built to it at the slow corner.
set_max_transition 60 -clock_path [get_clocks clk]

# Test
# scan_en is low in functional operation. Holding it at 0 times the scan
# flops through their data inputs and keeps the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]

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
set_load 10 [get_ports {clk rst_n scan_en scan_in* scan_out* cfg_*}]
set_load 5 [get_ports cli_*]
set_load 20 [get_ports odu_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {delay ports} {
    upvar 1 outside outside
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc output_budget {delay ports} {
    upvar 1 outside outside
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Clients on the west edge
input_budget 425 [get_ports {cli_valid* cli_data* cli_sid* cli_sof* cli_eof*}]
output_budget 425 [get_ports cli_ready*]

# ODU4 payload on the east edge
output_budget 470 [get_ports odu_*]

# Configuration channel on the north edge
input_budget 510 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
output_budget 510 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]

# Reset
# rst_n has no timing relation to clk and enters only the first stage of the
# reset synchronizer. Its setup and hold checks there mean nothing, so hold is
# cut and setup is replaced by a bound of one period on the wire, which keeps
# the edge counts of the reset sequence true to within one cycle.
input_budget 0 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports, which carry nothing in this mode
input_budget 470 [get_ports {scan_en scan_in*}]
output_budget 470 [get_ports scan_out*]
