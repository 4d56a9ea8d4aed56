# Final timing and hand-off views of the top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/finish
set views_dir $stage_dir/views
stage_clear_figures $stage_dir
file mkdir $views_dir

# Libraries and design
# TT is loaded too, because the clock slew limit is stated at TT.
set corners {ss ff tt}
kit_read_corners $corners
foreach corner $corners {
    read_liberty -corner $corner $slice_lib($corner)
}
stage_load $out/route $design
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/route/parasitics/ss.spef
}

# Layout checks
check_placement -verbose
stage_report_area $stage_dir
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
stage_figure $stage_dir unplaced_cells $unplaced
set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unsupplied
        }
    }
}
stage_figure $stage_dir unconnected_supply_pins $unsupplied
stage_check_design {VDD VSS}

# Timing in both modes
foreach mode {func shift} {
    read_sdc $sdc($mode)
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        stage_report_timing $stage_dir $mode $corner
    }
    write_sdc -digits 3 $views_dir/${design}_$mode.sdc
    if {$mode eq "func"} {
        report_tree_offsets $stage_dir final $corners
        array set abstract_endpoints {}
        report_bus_paths $stage_dir/func_bus_paths abstract_endpoints
    }
}

# Views for the hand-off
# The netlist leaves out the fill, the SPEF is the routed extraction, and the
# SDC of each mode is written as the timer read it, with the port budgets
# taken from the mean arrival of this tree.
write_verilog -remove_cells $filler_cells $views_dir/$design.v
file copy -force $out/route/parasitics/ss.spef $views_dir/$design.spef
stage_save $stage_dir $design
