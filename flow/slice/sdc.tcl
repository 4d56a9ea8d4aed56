# Slice constraints of one mode for the hand-off, written by the timer

source [file join [file dirname [info script]] settings.tcl]
set mode [kit_setting SDC_MODE func]
set view_dir [kit_setting VIEW_DIR $out/handoff]
file mkdir $view_dir

stage_load $out/finish $design
kit_read_corners ss

# The repository's constraints call the sign-off command's procedures and
# take the port budgets from the built tree, so the hand-off gets them as the
# timer resolved them on the finished slice, with nothing left to source.
set ::clock_tree_built 1
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $view_dir/${design}_$mode.sdc
