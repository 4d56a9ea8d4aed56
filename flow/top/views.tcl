# Top hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]
set corner [kit_setting VIEW_CORNER ss]
set view_dir [kit_setting VIEW_DIR $out/handoff]
file mkdir $view_dir

kit_read_corners $corner
read_liberty $slice_lib($corner)
stage_load $out/finish $design

# Timing view
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The constraints
# leave out the driving cell under ::timing_view, whose delay would
# otherwise go into every arc. The routed extraction has one corner.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_spef $out/route/parasitics/ss.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Abstract
# The chip puts the PLL in the keep-out and may route nowhere else over the
# block, whose timing covers only its own wires. The keep-out's own
# obstructions give way to ones over the rest of the die on every routing
# layer, the grid's M8 and M9 included, and the pins stay open where they are.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    set keepout [lsort -unique $keepout]
    set die [$block getDieArea]
    if {[llength $keepout] != 1} {
        error "views: the finished top has [llength $keepout] obstruction boxes, not one keep-out"
    }
    lassign [lindex $keepout 0] keepout_x1 keepout_y1 keepout_x2 keepout_y2
    if {$keepout_x2 != [$die xMax] || $keepout_y1 != [$die yMin]} {
        error "views: the keep-out is not in the south-east corner of the die"
    }
    set covered [list \
        [list [$die xMin] [$die yMin] $keepout_x1 [$die yMax]] \
        [list $keepout_x1 $keepout_y2 [$die xMax] [$die yMax]]]
    set tech [ord::get_db_tech]
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set layer [$tech findLayer $name]
        foreach box $covered {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
    write_abstract_lef $view_dir/$design.lef
}
