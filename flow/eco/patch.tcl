# Functional ECO on a frozen layout: the patch from scripts/eco_cones.py is
# copied into the database, the logic it replaces is swept, and only the new
# cells are placed.

# Net of a start point: a pin of a kept instance, an input port (behind its
# port buffer, where it has one) or a net of the old layout
proc eco_start_net {point} {
    set block [ord::get_db_block]
    lassign [split $point :] kind name
    set name [string range $point [expr {[string length $kind] + 1}] end]
    switch $kind {
        pin {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $point"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco: no pin for $point"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[$inst getId]_[[$iterm getMTerm] getName]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match portbuf* [[[lindex $loads 0] getInst] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the layout"
            }
            return $net
        }
        default {
            error "eco: start point $point is not supported"
        }
    }
}

# Instances that drive a net
proc eco_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

# A net is dead when nothing reads it.
proc eco_net_read {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Copies the patch into the database and rewires the changed ends. Returns
# the new instances and the old drivers of the rewired pins.
proc eco_apply {patch} {
    global eco_starts eco_cells eco_ends
    source $patch
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Start points
    array set nets {}
    foreach entry $eco_starts {
        lassign $entry name point
        set nets($name) [eco_start_net $point]
    }

    # New cells and the nets between them
    set added {}
    foreach entry $eco_cells {
        lassign $entry name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "eco: instance $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net_name} $pins {
            if {![info exists nets($net_name)]} {
                set net [$block findNet $net_name]
                if {$net ne "NULL"} {
                    error "eco: net $net_name exists already"
                }
                set nets($net_name) [odb::dbNet_create $block $net_name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            $iterm connect $nets($net_name)
        }
        lappend added $inst
    }

    # Changed ends
    global eco_old_end_nets
    set eco_old_end_nets {}
    set old_drivers {}
    foreach entry $eco_ends {
        lassign $entry point net_name
        set slash [string last / $point]
        set inst [$block findInst [string range $point 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $nets($net_name)
        if {$old ne "NULL"} {
            lappend old_drivers {*}[eco_drivers $old]
            dict set eco_old_end_nets [$old getName] 1
        }
    }
    return [list $added $old_drivers]
}

# Removes the logic that no longer drives anything, walking back from the
# old drivers of the rewired pins. Registers, macros and clock cells stay.
# The nets that lost a load are kept in eco_swept_inputs, by name.
proc eco_sweep {drivers} {
    global eco_swept_inputs
    set block [ord::get_db_block]
    set removed {}
    set eco_swept_inputs {}
    set queue $drivers
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[catch {$inst getName} name] || [dict exists $removed $name]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
            continue
        }
        set read 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set read [expr {$read || [eco_net_read $net]}]
            } else {
                lappend inputs $net
                dict set eco_swept_inputs [$net getName] 1
            }
        }
        if {$read} {
            continue
        }
        dict set removed $name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        foreach net $inputs {
            if {![catch {$net getName}]} {
                lappend queue {*}[eco_drivers $net]
            }
        }
    }
    return $removed
}

# Places the new cells, with every other cell fixed where it stands. Cells of
# the patch start near what they connect to, and the repair's buffers where
# the repair put them.
proc eco_place {added {relocate 1}} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    # Two passes, so that a cell between new cells follows their places.
    foreach pass [expr {$relocate ? {1 2} : {}}] {
        foreach inst $added {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {$pass == 1 && [dict exists $new [$neighbour getName]]} {
                        continue
                    }
                    if {![$neighbour isPlaced]} {
                        continue
                    }
                    set box [$neighbour getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} {
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, with every wire they had
proc eco_touched_nets {insts} {
    set touched {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Detailed routing of the nets whose pins changed. Their wires go first, and
# the routed layout must be free of markers.
proc eco_route {dir tag touched extra_names} {
    set block [ord::get_db_block]
    foreach name $extra_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    stage_figure $dir ${tag}_nets_rerouted [dict size $touched]
    global_route -end_incremental -congestion_report_file $dir/${tag}_congestion.rpt
    detailed_route -output_drc $dir/${tag}_drc.rpt {*}$::eco_route_options -verbose 1
    set markers 0
    if {[file exists $dir/${tag}_drc.rpt]} {
        set file [open $dir/${tag}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    stage_figure $dir ${tag}_router_violations $markers
    if {$markers > 0} {
        error "eco: $markers violations are left after detailed routing"
    }
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef $spef
    set ::eco_spef $spef
}

# Constraints of one mode on the extracted wires. The port budgets take their
# reference register when the constraints are read, and the port loads reach
# the nets only when the parasitics are read after them, so they are read on
# both sides. Once a repair has changed nets, the file no longer fits them
# and is not read again.
proc eco_time {dir tag mode {parasitics 1}} {
    if {$parasitics} {
        foreach corner {ss ff} {
            read_spef -corner $corner $::eco_spef
        }
    }
    read_sdc $::sdc($mode)
    if {[info exists ::eco_clock_slew]} {
        set_max_transition $::eco_clock_slew -clock_path [all_clocks]
    }
    set_propagated_clock [all_clocks]
    if {$parasitics} {
        foreach corner {ss ff} {
            read_spef -corner $corner $::eco_spef
        }
    }
    foreach corner {ss ff} {
        stage_figure $dir ${tag}_${mode}_${corner}_setup_slack_ps [format %.1f [worst_slack -corner $corner -max]]
        stage_figure $dir ${tag}_${mode}_${corner}_hold_slack_ps [format %.1f [worst_slack -corner $corner -min]]
    }
}

# Holds every cell but the new ones, and returns those it held.
proc eco_hold_start_cells {added} {
    set new {}
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc eco_release_start_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Master, place and nets of every instance, to find what a repair changed
proc eco_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] $state
    }
    return $states
}

proc eco_changed_insts {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    return $changed
}

# Repair of the new logic on the extracted layout
# Every cell of the start layout is held, so the repair can only size the
# new cells and add buffers, and the clock tree and the placement stay. Hold
# is repaired only where it misses, since the start layout met its own
# margins.
proc eco_repair {dir start_names added setup_margin} {
    eco_time $dir patched func
    set held [eco_hold_start_cells $added]
    global_route -start_incremental
    set before [eco_states]
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning
    eco_release_start_cells $held

    # The new loads on old nets slow the old paths through them, which the
    # first round can't mend with the old cells held. A second round may only
    # add buffers, which can take the new loads off an old driver. Sizing is
    # left out by name: -match_cell_footprint still let a NAND3x1 of 1.0 grow
    # to NAND3x2, which moved it.
    repair_timing -setup -setup_margin $setup_margin -sequence buffer
    set held [eco_hold_start_cells $added]
    foreach mode {shift func} {
        eco_time $dir repairing $mode 0
        if {min([worst_slack -corner ss -min], [worst_slack -corner ff -min]) < 0} {
            repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
        }
    }
    eco_release_start_cells $held
    set repaired [eco_changed_insts $before]
    set repair_added {}
    foreach inst $repaired {
        if {![dict exists $start_names [$inst getName]]} {
            lappend repair_added $inst
        }
    }
    eco_place $repair_added 0
    check_placement -verbose
    stage_figure $dir eco_repair_changed_cells [llength $repaired]
    stage_figure $dir eco_repair_added_cells [llength $repair_added]
    eco_route $dir repair [eco_changed_nets $before $repaired] {}
}

# Nets that a repair touched: every net of a new, resized or moved cell, and
# of a kept cell only the nets that its pins left or joined
proc eco_changed_nets {before insts} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst $insts {
        set name [$inst getName]
        set whole [expr {![dict exists $before $name]}]
        if {!$whole} {
            set old [dict get $before $name]
            set whole [expr {[lrange $old 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
        }
        set index 3
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set now [expr {$net eq "NULL" ? "" : [$net getName]}]
            set was [expr {$whole ? $now : [lindex $old $index]}]
            incr index
            if {!$whole && $was eq $now} {
                continue
            }
            foreach net_name [list $was $now] {
                set found [$block findNet $net_name]
                if {$net_name ne "" && $found ne "NULL" && [$found getSigType] ni {POWER GROUND}} {
                    dict set touched $net_name $found
                }
            }
        }
    }
    return $touched
}
