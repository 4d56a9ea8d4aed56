# Release 1.1 ECO of the slice, on its signed-off 1.0 layout

source [file join [file dirname [info script]] .. slice settings.tcl]
source [file join [file dirname [info script]] .. slice bus_paths.tcl]
source [file join [file dirname [info script]] patch.tcl]
set stage_dir $out/eco
stage_clear_figures $stage_dir
set start [kit_setting ECO_START $root/build/$design/finish/$design.odb]
set patch [kit_setting ECO_PATCH $out/patch/patch.tcl]
set eco_route_options [list -droute_end_iter $route(end_iteration) -or_seed $route(seed)]
set eco_clock_slew $cts(max_slew)

read_db $start
kit_read_corners {ss ff}
set ::clock_tree_built 1
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use
set block [ord::get_db_block]
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# Patch
# Fill comes out so that the new cells find room, and goes back in at the
# finish stage.
remove_fillers
global_route -start_incremental
lassign [eco_apply $patch] added old_drivers
set removed [eco_sweep $old_drivers]
global_connect
eco_place $added
check_placement -verbose
stage_figure $stage_dir eco_cells_added [llength $added]
stage_figure $stage_dir eco_cells_removed [dict size $removed]
set file [open $stage_dir/removed_cells.txt w]
dict for {name master} $removed {
    puts $file "$name $master"
}
close $file

# Routing of the nets whose pins changed
eco_route $stage_dir route [eco_touched_nets $added] [concat [dict keys $eco_old_end_nets] [dict keys $eco_swept_inputs]]
eco_extract $stage_dir/$design.spef

# Repair of the new logic on the extracted layout
# The repair aims above the flow's own margin, since the clear path from
# the slice number is the one the patch made longest.
set eco_setup_margin 15
eco_repair $stage_dir $start_names $added $eco_setup_margin
stage_report_area $stage_dir
stage_save $stage_dir $design

# Timing on the extracted layout, both modes
eco_extract $stage_dir/$design.spef
foreach mode {shift func} {
    eco_time $stage_dir eco $mode
    foreach corner {ss ff} {
        stage_report_timing $stage_dir eco_$mode $corner
    }
}
report_bus_paths $stage_dir eco_func ss
