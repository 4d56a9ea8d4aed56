# Reads the placed slice with the bad SDC above, so that the flow guard can
# be seen to fail on its log.
source flow/slice/settings.tcl
stage_load $out/place $design
kit_read_corners ss
read_sdc tests/cases/flow_guard_unmatched.sdc
