# Slice views for the top

source [file join [file dirname [info script]] settings.tcl]

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
set corner [kit_setting ABSTRACT_CORNER ss]
set source_stage [kit_setting ABSTRACT_SOURCE cts_trial]
set stage_dir $out/abstract
file mkdir $stage_dir

stage_load $out/$source_stage $design
kit_read_corners $corner

# The constraints leave out the driving cell under ::timing_view, whose
# delay would otherwise go into every arc of the view.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
kit_wire_rc $cts(wire_layer)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
