# Flat timing of the whole block across both levels

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] .. flow top bus_paths.tcl]

set corners {ss ff}
set slices [concat $north_row $south_row]
set slice_out [kit_setting SLICE_OUT $root/build/$slice_design]

# Estimate of one level
# A run with FLAT_ESTIMATE set to a placed database only writes that level's
# parasitics, estimated from its placement, to FLAT_SPEF.
if {[info exists ::env(FLAT_ESTIMATE)]} {
    kit_read_corners ss
    read_db $::env(FLAT_ESTIMATE)
    kit_wire_rc $clock_wire_layer
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    exit
}

# The slice's stage can differ from the top's, for instance a routed slice
# that has had an ECO under a routed top.
set stage [kit_setting FLAT_STAGE place]
set slice_stage [kit_setting FLAT_SLICE_STAGE $stage]
set mode [kit_setting FLAT_MODE func]
set flat_dir [kit_setting FLAT_OUT $out/flat/$stage]
file mkdir $flat_dir
set top_netlist [kit_setting FLAT_TOP_NETLIST $out/$stage/$design.v]
set slice_netlist [kit_setting FLAT_SLICE_NETLIST $slice_out/$slice_stage/$slice_design.v]

# Parasitics
# Each level's file comes from the same stage as its netlist: extracted
# (parasitics/CORNER.spef) where the stage has it, else estimated from the
# placement by the stage itself or, for a level that wrote none, by this
# script's estimate run into the flat folder.
proc level_spef {variable folder stage name corner} {
    set candidates [list \
        [kit_setting ${variable}_[string toupper $corner] ""] \
        $folder/$stage/parasitics/$corner.spef \
        $folder/$stage/${name}_$corner.spef \
        $folder/$stage/$name.spef \
        $::flat_dir/$name.spef]
    foreach file $candidates {
        if {$file ne "" && [file exists $file]} {
            return $file
        }
    }
    error "no parasitics for $name at $corner"
}

# Libraries and netlists
kit_read_lefs
kit_read_corners $corners
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $design

# Constraints
# The top's SDC gives the clock, uncertainty, 5% derates and port budgets.
# The memories inside the slices have one typical view for every corner, so
# they take 10% early and late, as in the slice's own sign-off.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc($mode)
foreach macro $kit_macros {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

foreach corner $corners {
    set file [level_spef TOP_SPEF $out $stage $design $corner]
    puts "parasitics: top $corner $file"
    read_spef -corner $corner $file
    set file [level_spef SLICE_SPEF $slice_out $slice_stage $slice_design $corner]
    puts "parasitics: slices $corner $file"
    foreach slice $slices {
        read_spef -corner $corner -path $slice $file
    }
}

# Whole block
set summary [open $flat_dir/${mode}_summary.txt w]
puts $summary "stage $stage"
puts $summary "slice_stage $slice_stage"
puts $summary "mode $mode"
foreach {check delay corner} {setup max ss hold min ff} {
    puts $summary [format "%s_%s_slack_ps %.1f" $check $corner [worst_slack -corner $corner -$delay]]
    puts $summary [format "%s_%s_tns_ps %.1f" $check $corner [total_negative_slack -corner $corner -$delay]]
}

# The port budgets take the mean arrival of every register of both levels
# here, where the top's own sign-off takes that of the top's registers. So
# paths between registers are also given alone.
foreach {check delay corner} {setup max ss hold min ff} {
    set paths [find_timing_paths -corner $corner -path_delay $delay \
        -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    if {[llength $paths]} {
        puts $summary [format "register_%s_%s_slack_ps %.1f" $check $corner [get_property [lindex $paths 0] slack]]
    }
}
close $summary
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $flat_dir/${mode}_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $flat_dir/${mode}_hold_ff.rpt

# Bus paths
# Paths into a slice are held to the slice's own registers, because the
# position and the request go on west through it.
foreach slice $slices {
    set inside($slice) {}
}
foreach pin [all_registers -data_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {[info exists inside($owner)]} {
        lappend inside($owner) $pin
    }
}

report_bus_paths $flat_dir/${mode}_bus_paths inside

# Verdict
# A mode with no timed path fails as well as one with a negative slack.
set setup [worst_slack -corner ss -max]
set hold [worst_slack -corner ff -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "flat $mode FAIL no timed path (stage $stage, slices $slice_stage)"
    exit 1
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat %s %s setup_ss %+.1f ps hold_ff %+.1f ps (stage %s, slices %s)" \
    $mode $verdict $setup $hold $stage $slice_stage]
if {$verdict ne "PASS"} {
    exit 1
}
