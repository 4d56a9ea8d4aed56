# Saving, loading and reporting a stage of either level

proc stage_save {dir design} {
    file mkdir $dir
    write_db $dir/$design.odb
    write_def $dir/$design.def
    write_verilog $dir/$design.v
}

proc stage_load {dir design} {
    read_db $dir/$design.odb
}

# Key figures
# One "name value" line each in DIR/figures.txt, which the run records quote.
proc stage_figure {dir name value} {
    set file [open $dir/figures.txt a]
    puts $file "$name $value"
    close $file
    puts "figure $name $value"
}

proc stage_clear_figures {dir} {
    file mkdir $dir
    close [open $dir/figures.txt w]
}

# Utilization
# Cells, taps and macros over the core, with no fill or decap cells, which is
# how the floorplan target counts it.
proc stage_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area(cells) 0.0
    set area(taps) 0.0
    set area(macros) 0.0
    set count(cells) 0
    set count(taps) 0
    set count(macros) 0
    set count(slvt) 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[$master isBlock]} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
            set kind taps
        } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]
                  || [string match FILLER* [$master getName]]} {
            continue
        } else {
            set kind cells
        }
        set area($kind) [expr {$area($kind) + $size}]
        incr count($kind)
        if {$kind eq "cells" && [string match *_SL [$master getName]]} {
            incr count(slvt)
        }
    }
    set core [$block getCoreArea]
    set area(core) [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set area(utilization) [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $area(core)}]
    foreach kind {cells taps macros slvt} {
        set area(count_$kind) $count($kind)
    }
    return [array get area]
}

proc stage_report_area {dir} {
    array set area [stage_area]
    stage_figure $dir cell_count $area(count_cells)
    stage_figure $dir cell_area_um2 [format %.1f $area(cells)]
    stage_figure $dir tap_count $area(count_taps)
    stage_figure $dir tap_area_um2 [format %.1f $area(taps)]
    stage_figure $dir macro_area_um2 [format %.1f $area(macros)]
    stage_figure $dir core_area_um2 [format %.1f $area(core)]
    stage_figure $dir utilization_pct [format %.2f $area(utilization)]
    stage_figure $dir slvt_share_pct [format %.1f [expr {100.0 * $area(count_slvt) / max($area(count_cells), 1)}]]
    return [array get area]
}

# Timing
# With a corner named, figures and reports are that corner's alone.
proc stage_report_timing {dir tag {corner ""} {paths 50}} {
    set scope {}
    if {$corner ne ""} {
        set scope [list -corner $corner]
        set tag ${tag}_$corner
    }
    set setup [worst_slack {*}$scope -max]
    set hold [worst_slack {*}$scope -min]
    stage_figure $dir ${tag}_setup_wns_ps [format %.1f [expr {min($setup, 0.0)}]]
    stage_figure $dir ${tag}_setup_slack_ps [format %.1f $setup]
    stage_figure $dir ${tag}_setup_tns_ps [format %.1f [total_negative_slack {*}$scope -max]]
    stage_figure $dir ${tag}_hold_slack_ps [format %.1f $hold]
    stage_figure $dir ${tag}_hold_tns_ps [format %.1f [total_negative_slack {*}$scope -min]]
    set inner [find_timing_paths {*}$scope -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay max -group_path_count 1]
    if {[llength $inner]} {
        stage_figure $dir ${tag}_register_setup_slack_ps [format %.1f [get_property [lindex $inner 0] slack]]
    }
    stage_figure $dir ${tag}_setup_violations [stage_violators max $scope]
    stage_figure $dir ${tag}_hold_violations [stage_violators min $scope]
    report_checks {*}$scope -path_delay max -group_path_count $paths -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $dir/${tag}_setup.rpt
    report_checks {*}$scope -path_delay min -group_path_count $paths -digits 1 > $dir/${tag}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${tag}_electrical.rpt
}

proc stage_violators {delay scope} {
    return [llength [find_timing_paths {*}$scope -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max -0.01]]
}

# Design checks
# The stage stops on an unconstrained endpoint or unclocked register, on a
# macro that is unplaced, outside the core or over another, and on a
# supply pin or grid that is left unconnected.
proc stage_check_design {supplies} {
    set faults {}
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        lappend faults "constraints leave endpoints or registers untimed"
    }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] is unplaced or outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
                && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    foreach net $supplies {
        if {![check_power_grid -net $net]} {
            lappend faults "supply $net is not connected"
        }
    }
    if {[llength $faults]} {
        error "stage_check_design: [llength $faults] faults: [lrange $faults 0 9]"
    }
}
