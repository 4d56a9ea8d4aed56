# Slice hand-off views and clock figures of one corner

source [file join [file dirname [info script]] settings.tcl]
set corner [kit_setting VIEW_CORNER ss]
set view_dir [kit_setting VIEW_DIR $out/handoff]
set stage_dir $out/views/$corner
stage_clear_figures $stage_dir
file mkdir $view_dir

# Worst slew over every pin of the clock network, as {slew pin}. A net
# that a port drives, as the root net does, is judged by a load.
proc clock_worst_slew {} {
    set worst {0.0 none}
    foreach net [[ord::get_db_block] getNets] {
        set sample ""
        foreach iterm [$net getITerms] {
            if {$sample eq "" || [$iterm isOutputSignal]} {
                set sample [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            if {[$iterm isOutputSignal]} {
                break
            }
        }
        if {$sample eq "" || ![sta::is_clock $sample]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    return $worst
}

# Clock pins of the registers and macros on paths to and from the ports
proc port_register_pins {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint_clock_pin]
        dict set pins [get_full_name $pin] $pin
    }
    foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $pins]
}

stage_load $out/finish $design
kit_read_corners $corner

# Timing view
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The constraints
# leave out the driving cell under ::timing_view, whose delay would
# otherwise go into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_spef $out/finish/$design.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Clock figures
# The constraints are read again with their driving cell, as sign-off reads
# them, and the parasitics after them for the port loads.
set ::timing_view 0
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_spef $out/finish/$design.spef

lassign [clock_worst_slew] slew slew_pin
stage_figure $stage_dir clock_slew_ps [format %.1f $slew]
stage_figure $stage_dir clock_slew_pin $slew_pin
set mean [mean_clock_arrival clk]
stage_figure $stage_dir clock_latency_ps [format %.1f $mean]

# Spread of the port registers around the mean arrival, taken midway between
# early and late as the port budgets take it
set worst(register) {0.0 none}
set worst(macro) {0.0 none}
set count 0
foreach pin [port_register_pins] {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set offset [expr {$arrival - $mean}]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::kit_macros ? "macro" : "register"}]
    if {abs($offset) > abs([lindex $worst($kind) 0])} {
        set worst($kind) [list $offset [get_full_name $pin]]
    }
    incr count
}
stage_figure $stage_dir port_registers $count
foreach kind {register macro} {
    stage_figure $stage_dir port_${kind}_offset_ps [format %.1f [lindex $worst($kind) 0]]
    stage_figure $stage_dir port_${kind}_offset_pin [lindex $worst($kind) 1]
}
report_clock_skew -setup > $stage_dir/clock_skew.rpt
report_clock_skew -hold >> $stage_dir/clock_skew.rpt
report_clock_latency -clocks clk > $stage_dir/clock_latency.rpt

set faults {}
if {$slew > $views(clock_slew_limit)} {
    lappend faults [format "clock slew %.1f ps at %s" $slew $slew_pin]
}
foreach kind {register macro} {
    if {abs([lindex $worst($kind) 0]) > $views(port_skew_limit)} {
        lappend faults [format "port %s %.1f ps from the mean at %s" $kind {*}$worst($kind)]
    }
}
if {[llength $faults]} {
    error "views $corner: [join $faults {, }]"
}
