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
# The keep-out's blockages only keep the top's own cells and wires out of
# it, and the chip puts the PLL there, so the abstract leaves them out and
# draws the real shapes rather than whole occupied layers.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    write_abstract_lef $view_dir/$design.lef
}
