# Sizing trial of the slice through the clock tree and hold repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/cts_trial
stage_clear_figures $stage_dir

stage_load $out/place $design
kit_read_corners {ss ff}
read_sdc $sdc(func)
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use

# Clock tree
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set detached [clock_detach_macros $clock_root]
clock_tree_synthesis -root_buf $cts(root) -buf_list $cts(buffers) -repair_clock_nets
set_propagated_clock [all_clocks]
clock_attach_macros $detached $cts(macro_buffer) $cts(macro_advance)

# Port budgets count from the mean clock arrival, which the constraints
# read off the tree once it is built.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $stage_dir/clock_skew.rpt
report_clock_skew -hold >> $stage_dir/clock_skew.rpt
if {[info commands mean_clock_arrival] ne ""} {
    foreach corner {ss ff} {
        stage_figure $stage_dir clock_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
    }
}
stage_report_timing $stage_dir tree ss

# Setup and hold repair, functional mode
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold repair, shift mode
# Neighbouring scan flops join QN to SI over a few microns, and the shift
# clock is the same tree, so these ends are repaired in their own mode.
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report_timing $stage_dir shift_before ff
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
stage_report_timing $stage_dir shift ss
stage_report_timing $stage_dir shift ff

# Final timing, functional mode
# The shift repair and its legalization move cells under functional paths,
# so functional hold gets one more pass.
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement -verbose
foreach corner {ss ff} {
    stage_report_timing $stage_dir trial $corner
}
report_bus_paths $stage_dir trial ss

# Utilization and the outline it implies
# The core must hold the cells, taps and macros at the target utilization,
# square, inside the same margins as now.
array set area [stage_report_area $stage_dir]
set needed [expr {($area(cells) + $area(taps) + $area(macros)) / ($utilization_target / 100.0)}]
set side [expr {sqrt($needed)}]
set implied_width [expr {ceil(($side + 2 * $core_margin(x)) / 0.432) * 0.432}]
set implied_height [expr {ceil(($side + 2 * $core_margin(y)) / 0.54) * 0.54}]
stage_figure $stage_dir implied_core_area_um2 [format %.1f $needed]
stage_figure $stage_dir implied_width_um [format %.3f $implied_width]
stage_figure $stage_dir implied_height_um [format %.3f $implied_height]
stage_save $stage_dir $design
