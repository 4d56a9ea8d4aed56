# Slice placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/place
stage_clear_figures $stage_dir

stage_load $out/floorplan $design
kit_read_corners ss
read_sdc $sdc(func)
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# Stitched on the first placement, then placed again from there so that
# the new scan wires pull their flops together.
set chain_lengths [scan_stitch $scan(chains) $scan(max_length)]
stage_figure $stage_dir scan_chain_lengths [join $chain_lengths ,]
global_placement -incremental -timing_driven -density $place_density

# Spare islands
# Placed on the globally placed cells, so that detailed placement
# legalizes both together, and fixed from then on.
set spare_centres {}
foreach y $spare(rows) {
    foreach x $spare(columns) {
        lappend spare_centres [list $x $y]
    }
}
stage_figure $stage_dir spare_islands [spare_create $spare_centres $spare(vt) clk $stage_dir/spare_plan.csv]

# Electrical repair
# scan_en is held at 0 by case analysis, and the repair leaves constant nets
# alone. It is freed for this step, so that its thousands of loads get a
# buffer tree, and the constraints are read again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan(enable)]
repair_design
read_sdc $sdc(func)

detailed_placement
spare_fix
check_placement -verbose
estimate_parasitics -placement
stage_report_timing $stage_dir place_repaired
report_bus_paths $stage_dir place_repaired

# Setup repair
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report_timing $stage_dir place
report_bus_paths $stage_dir place
stage_report_area $stage_dir
stage_save $stage_dir $design
stage_check_design {VDD VSS}

# Congestion
# A global route of the placed design, for its overflow only. It is not
# saved, and the clock tree stage routes afresh.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
