# Release 1.1 ECO of the top, on its signed-off 1.0 layout and the slice
# views of release 1.1. It writes the routed stage that the finish step reads.

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top bus_paths.tcl]
source [file join [file dirname [info script]] patch.tcl]
set stage_dir $out/route
stage_clear_figures $stage_dir
set start [kit_setting ECO_START $root/build/$design/finish/$design.odb]
set patch [kit_setting ECO_PATCH $out/patch/patch.tcl]
set eco_route_options {}
# The repair of the new logic aims at the setup margin of the slice's
# repair after its tree.
set eco_setup_margin 10

# Libraries and design
kit_read_corners {ss ff}
foreach corner {ss ff} {
    read_liberty -corner $corner $slice_lib($corner)
}
read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
kit_wire_rc $clock_wire_layer
kit_dont_use
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
set_global_routing_layer_adjustment $routing_layers(signal) $route_adjustment
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# Patch
# Fill comes out so that the new cells find room, and goes back in once
# they are routed.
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

# Routing of the nets whose pins changed, and repair of the new logic
file mkdir $stage_dir/parasitics
eco_route $stage_dir route [eco_touched_nets $added] [concat [dict keys $eco_old_end_nets] [dict keys $eco_swept_inputs]]
eco_extract $stage_dir/parasitics/ss.spef
eco_repair $stage_dir $start_names $added $eco_setup_margin

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
stage_report_area $stage_dir
stage_save $stage_dir $design

# Extracted timing
# The rules have one corner, which both timing corners read.
eco_extract $stage_dir/parasitics/ss.spef
file copy -force $stage_dir/parasitics/ss.spef $stage_dir/parasitics/ff.spef
foreach mode {shift func} {
    eco_time $stage_dir eco $mode
    foreach corner {ss ff} {
        stage_report_timing $stage_dir eco_$mode $corner
    }
}
