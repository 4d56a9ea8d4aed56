# ssm_slice, functional mode (ps, fF)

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
# The memories come with a typical view only, so they get 10% each way.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drive and load
# The driver names the slow library, so it is left out where a timing view is
# written (::timing_view set to 1). Its delay would otherwise go into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# Every slice port meets a neighbour's port buffer across a channel of 8 um
# or less, so 3 fF stands for that pin and its wire.
set_load 3 [all_inputs]
set_load 3 [all_outputs]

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

# Position from the east, tapped here and passed west
input_budget 650 [get_ports pos_in_*]
output_budget 113 [get_ports pos_out_*]

# Client lanes from the west, own client on lane 0
input_budget 560 [get_ports {cli_in_valid* cli_in_data* cli_in_sid* cli_in_sof* cli_in_eof*}]
output_budget 203 [get_ports {cli_out_valid* cli_out_data* cli_out_sid* cli_out_sof* cli_out_eof*}]
output_budget 510 [get_ports cli_in_ready*]
input_budget 253 [get_ports cli_out_ready*]

# Return lanes to the east, own word on lane 0
input_budget 160 [get_ports sub_in_*]
output_budget 603 [get_ports sub_out_*]

# Configuration chain, registered in every slice
# slice_id is tied in the top and only meets the request in the slice's own
# compare, so it takes the request's budget.
input_budget 465 [get_ports {creq_in_* crsp_in_* slice_id*}]
output_budget 465 [get_ports {creq_out_* crsp_out_*}]

# Reset from the top
input_budget 500 [get_ports rst_n]

# Scan ports, which carry nothing in this mode
input_budget 520 [get_ports {scan_en scan_in*}]
output_budget 520 [get_ports scan_out*]
