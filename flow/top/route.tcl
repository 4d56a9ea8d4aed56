# Routing of the top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/route
stage_clear_figures $stage_dir

# Libraries and design
kit_read_corners {ss ff}
foreach corner {ss ff} {
    read_liberty -corner $corner $slice_lib($corner)
}
stage_load $out/cts $design
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
kit_wire_rc $clock_wire_layer
kit_dont_use
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
set_global_routing_layer_adjustment $routing_layers(signal) $route_adjustment

# Global route
# Without -allow_congestion the router stops on overflow, so a stage that
# goes on has none. The slices obstruct M1 to M6, so the top crosses them on
# M7 alone.
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
stage_figure $stage_dir global_route_overflow 0
estimate_parasitics -global_routing
stage_report_timing $stage_dir global ss
stage_report_timing $stage_dir global ff

# Repair on routed wire lengths, functional mode then shift
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_figure $stage_dir hold_buffers_recovered [recover_hold_buffers $sdc(func) $sdc(shift) \
    $hold_recovery(setup_goal) $hold_margin $hold_recovery(guard)]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
stage_report_timing $stage_dir repaired ss
stage_report_timing $stage_dir repaired ff

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set file [open $stage_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
stage_figure $stage_dir router_violations $violations

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
stage_save $stage_dir $design

# Extracted timing
# The rules have one corner, which both timing corners read.
file mkdir $stage_dir/parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/parasitics/ss.spef
file copy -force $stage_dir/parasitics/ss.spef $stage_dir/parasitics/ff.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/parasitics/$corner.spef
}
stage_report_area $stage_dir
foreach corner {ss ff} {
    stage_report_timing $stage_dir route $corner
}
report_tree_offsets $stage_dir route
array set abstract_endpoints {}
report_bus_paths $stage_dir/func_bus_paths abstract_endpoints
if {$violations > 0} {
    error "route: $violations violations are left after detailed routing"
}
