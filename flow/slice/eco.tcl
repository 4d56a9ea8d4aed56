# Timing ECO on the routed slice

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/eco
stage_clear_figures $stage_dir

# Constraints of one mode on the extracted wires
# The port budgets take their reference register when the constraints are
# read, so the parasitics must be in place by then. The constraints set port
# loads, which reach the extracted nets only once the parasitics are read
# again. Once the repair has changed nets, the file no longer fits them and
# is not read again; both modes set the same port loads.
proc eco_mode {mode} {
    global sdc cts stage_dir design eco_changed
    read_sdc $sdc($mode)
    set_max_transition $cts(max_slew) -clock_path [all_clocks]
    set_propagated_clock [all_clocks]
    if {!$eco_changed} {
        foreach corner {ss ff} {
            read_spef -corner $corner $stage_dir/$design.spef
        }
    }
}

# Ends under the margins in the mode that is loaded, as {setup hold}. A
# port-to-port feedthrough counts for hold only below zero.
proc eco_misses {setup_margin hold_margin} {
    set setup 0
    set hold 0
    foreach corner {ss ff} {
        incr setup [llength [find_timing_paths -corner $corner -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$setup_margin - 0.01}]]]
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.01}]] {
            set feedthrough [expr {[get_property [get_property $path startpoint] is_port]
                && [get_property [get_property $path endpoint] is_port]}]
            if {!$feedthrough || [get_property $path slack] < 0} {
                incr hold
            }
        }
    }
    return [list $setup $hold]
}

# Hold repair of the mode that is loaded
# Feedthroughs are padded to zero slack alone. Their SS setup budget leaves
# no room for hold buffers, and flat timing runs them between top registers,
# so the margin for flat timing does not concern them.
# Only the ends under the margin are padded. A tool set whose repair also
# pads ends that meet hold narrowly gives its own procedure
# (HOLD_REPAIR_HOOK): on the gated slice such padding took 243 buffers
# (19 um2) for two shift ends 0.3 ps short.
if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
    source $::env(HOLD_REPAIR_HOOK)
} else {
    proc repair_hold_misses {margin} {
        repair_timing -hold -hold_margin $margin
    }
}

proc eco_repair_hold {margin} {
    set from [all_inputs -no_clocks]
    set to [all_outputs]
    set_false_path -hold -from $from -to $to
    repair_hold_misses $margin
    unset_path_exceptions -hold -from $from -to $to
    repair_hold_misses 0
}

proc eco_extract {} {
    global stage_dir design eco_changed
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef $stage_dir/$design.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$design.spef
    }
    set eco_changed 0
}

# Master, place and nets of an instance, to find what the repair touched.
# Pin swaps change the nets alone.
proc eco_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}

stage_load $out/route $design
kit_read_corners {ss ff}
set ::clock_tree_built 1
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use

# Misses on the routed layout
eco_extract
set slew_misses 0
foreach mode {shift func} {
    eco_mode $mode
    lassign [eco_misses $eco(setup_margin) $eco(hold_margin)] setup_misses($mode) hold_misses($mode)
    incr slew_misses [sta::max_slew_violation_count]
    stage_figure $stage_dir before_${mode}_setup_misses $setup_misses($mode)
    stage_figure $stage_dir before_${mode}_hold_misses $hold_misses($mode)
    stage_report_timing $stage_dir before_$mode ss
    stage_report_timing $stage_dir before_$mode ff
}
stage_figure $stage_dir before_slew_misses $slew_misses

if {$setup_misses(func) + $hold_misses(func) + $setup_misses(shift) + $hold_misses(shift) + $slew_misses == 0} {
    stage_figure $stage_dir eco_cells 0
    stage_save $stage_dir $design
    exit
}

# Resized, moved, rewired and new cells are found against the state before
# a round of repair, and only their nets are routed again.
proc eco_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [eco_state $inst]
    }
    return $before
}

proc eco_route_touched {before} {
    global stage_dir route
    detailed_placement
    check_placement -verbose
    global_connect

    # The touched nets lose their wires and are routed again.
    set block [ord::get_db_block]
    set changed 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

    detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $route(end_iteration) \
        -or_seed $route(seed) -verbose 1
    set markers 0
    if {[file exists $stage_dir/eco_drc.rpt]} {
        set file [open $stage_dir/eco_drc.rpt]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $file
    }
    return [list $changed [dict size $touched] $markers]
}

# Repair
# Shift hold goes first, then functional setup and hold, so the functional
# constraints stay loaded.
set before [eco_snapshot]
global_route -start_incremental
set eco_changed 1
if {$hold_misses(shift)} {
    eco_mode shift
    eco_repair_hold $eco(hold_margin)
}
eco_mode func
if {$setup_misses(func)} {
    repair_timing -setup -setup_margin $eco(setup_margin)
}
eco_repair_hold $eco(hold_margin)
lassign [eco_route_touched $before] changed touched markers
stage_figure $stage_dir eco_cells $changed
stage_figure $stage_dir eco_nets $touched
stage_figure $stage_dir router_violations $markers

# Slew after the hold buffers
# A hold buffer on a long net adds its pin and wire to a driver that can
# already be near the slew limit (memory write data across the bank
# columns), and the repair above does not look at slew. Where the extracted
# slew is over in either mode, the drivers get a round of their own.
eco_extract
set slew_misses 0
foreach mode {shift func} {
    eco_mode $mode
    incr slew_misses [sta::max_slew_violation_count]
}
stage_figure $stage_dir slew_misses $slew_misses
if {$slew_misses && !$markers} {
    set before [eco_snapshot]
    global_route -start_incremental
    set eco_changed 1
    repair_design -slew_margin $eco(slew_margin)
    lassign [eco_route_touched $before] changed touched markers
    stage_figure $stage_dir slew_cells $changed
    stage_figure $stage_dir slew_nets $touched
    stage_figure $stage_dir router_violations $markers
}
stage_report_area $stage_dir
stage_save $stage_dir $design

# Timing after the ECO
eco_extract
foreach mode {shift func} {
    eco_mode $mode
    lassign [eco_misses 0 0] setup hold
    stage_figure $stage_dir after_${mode}_setup_violations $setup
    stage_figure $stage_dir after_${mode}_hold_violations $hold
    lassign [eco_misses $eco(setup_margin) $eco(hold_margin)] setup hold
    stage_figure $stage_dir after_${mode}_hold_misses $hold
    stage_report_timing $stage_dir after_$mode ss
    stage_report_timing $stage_dir after_$mode ff
}
report_bus_paths $stage_dir after_func ss

if {$markers > 0} {
    error "eco: $markers violations are left after detailed routing"
}
