# Slice routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/route
stage_clear_figures $stage_dir

stage_load $out/cts $design
kit_read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
set_propagated_clock [all_clocks]
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot
# clear, so a finished global route has none.
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# The port budgets take the register nearest the mean clock arrival as their
# reference, which is chosen when the constraints are read. So they are read
# again whenever the wires are estimated or extracted anew.
read_sdc $sdc(func)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report_timing $stage_dir global ss
stage_report_timing $stage_dir global ff

# Repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
stage_figure $stage_dir hold_buffers_recovered [recover_hold_buffers $sdc(func) $sdc(shift) \
    $hold_recovery(setup_goal) $hold_margin $hold_recovery(guard)]
set_max_transition $cts(max_slew) -clock_path [all_clocks]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_report_timing $stage_dir global_repaired ss
stage_report_timing $stage_dir global_repaired ff

# Detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route(end_iteration) \
    -or_seed $route(seed) -verbose 1
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set file [open $stage_dir/route_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
stage_figure $stage_dir router_violations $markers
stage_report_area $stage_dir

# The router's patches go with extraction, so the layout is saved first.
stage_save $stage_dir $design

# Timing on extracted wires
# The constraints set port loads, which the timer applies to extracted nets
# only once the parasitics are read after them.
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach mode {shift func} {
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$design.spef
    }
    read_sdc $sdc($mode)
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$design.spef
    }
    stage_report_timing $stage_dir route_$mode ss
    stage_report_timing $stage_dir route_$mode ff
}
report_bus_paths $stage_dir route_func ss

if {$markers > 0} {
    error "route: $markers violations are left after detailed routing"
}
