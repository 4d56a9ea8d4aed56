# Slice clock tree and hold repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
source [file join [file dirname [info script]] .. common size_down.tcl]
set stage_dir $out/cts
stage_clear_figures $stage_dir

# Nearest pin of a net to a point, macros left out, as {distance x y}
proc clock_net_nearest {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            continue
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    return $best
}

proc clock_net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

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

# Macro clock branches
# Each macro clock pin gets a buffer of its own beside it, and all pins of a
# macro share one feed buffer that sits on the tree net it is fed from. The
# pins lie at the top of the macro row, some 40 um above the nearest
# registers, and the feed buffer keeps that wire off the tree net, whose
# slew would otherwise reach 130 ps. The tree net is the one, among those
# nearest the macro and all nets above them, that clocks the macro closest
# to ADVANCE before the mean register while slowing the registers least and
# keeping every slew of the branch under MAX_SLEW. OVERRIDES gives another
# advance for the macros of some masters. A pin behind a memory clock gate
# gets the gate between the feed and its pin buffer, so the aim still holds
# at the macro pin and the gate's clock pin runs about 60 ps ahead of it.
proc macro_clock_branches {detached buffer advance overrides max_slew {nearest 8}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $buffer]
    set pins_of {}
    set gate_of {}
    foreach item $detached {
        lassign $item inst_name pin_name root_name gate
        dict lappend pins_of [list $inst_name $root_name] $pin_name
        dict set gate_of [list $inst_name $pin_name] $gate
    }
    estimate_parasitics -placement
    set mean [clock_register_mean]
    set trees {}
    dict for {key pins} $pins_of {
        lassign $key inst_name root_name
        if {![dict exists $trees $root_name]} {
            dict set trees $root_name [clock_tree_nets [$block findNet $root_name]]
        }
        set inst [$block findInst $inst_name]
        set box [$inst getBBox]
        lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
        if {[string match *Y* [$inst getOrient]]} {
            set x [expr {[$box xMax] + $dbu}]
        } else {
            set x [expr {[$box xMin] - $dbu - [$master getWidth]}]
        }
        set tag [regsub -all {[^A-Za-z0-9]+} $inst_name _]
        set aim $advance
        if {[dict exists $overrides [[$inst getMaster] getName]]} {
            set aim [dict get $overrides [[$inst getMaster] getName]]
        }

        # Buffers
        # A memory clock pin loads 25 fF, so a buffer that drove both pins
        # of the state memory would exceed the slew aim on its own.
        set feed_buffer [odb::dbInst_create $block $master clkbuf_macro_feed_$tag]
        $feed_buffer setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block clknet_macro_feed_$tag]
        $feed_net setSigType CLOCK
        [$feed_buffer getFirstOutput] connect $feed_net
        set branch_nets [list $feed_net]
        foreach pin $pins {
            lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
            set pin_tag [regsub -all {[^A-Za-z0-9]+} $pin _]
            set pin_buffer [odb::dbInst_create $block $master clkbuf_macro_${tag}_$pin_tag]
            set buffer_y [expr {$pin_y - [$master getHeight] / 2}]
            $pin_buffer setLocation $x $buffer_y
            $pin_buffer setPlacementStatus PLACED
            set pin_net [odb::dbNet_create $block clknet_macro_${tag}_$pin_tag]
            $pin_net setSigType CLOCK
            [$pin_buffer getFirstOutput] connect $pin_net
            set macro_pin [$inst findITerm $pin]
            set gate [dict get $gate_of [list $inst_name $pin]]
            if {$gate eq ""} {
                $macro_pin connect $pin_net
                [$pin_buffer getFirstInput] connect $feed_net
            } else {
                # The gate goes between the feed and the pin buffer, beside
                # the buffer on the side away from the macro.
                set gate_inst [$block findInst $gate]
                set gated_net [[$gate_inst getFirstOutput] getNet]
                $macro_pin disconnect
                $macro_pin connect $pin_net
                [$pin_buffer getFirstInput] connect $gated_net
                [$gate_inst findITerm CLK] connect $feed_net
                if {[string match *Y* [$inst getOrient]]} {
                    $gate_inst setLocation [expr {$x + [$master getWidth]}] $buffer_y
                } else {
                    $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth]}] $buffer_y
                }
                $gate_inst setPlacementStatus PLACED
                lappend branch_nets $gated_net
            }
            lappend branch_nets $pin_net
        }
        set input [$feed_buffer getFirstInput]

        # Candidate tree nets
        set ranked {}
        foreach net [dict get $trees $root_name] {
            set near [clock_net_nearest $net $x $y]
            if {$near ne ""} {
                lappend ranked [list [lindex $near 0] $net]
            }
        }
        set tried {}
        foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$nearest - 1}]] {
            set net [lindex $item 1]
            while {![dict exists $tried [$net getName]]} {
                dict set tried [$net getName] $net
                set net [clock_net_parent $net]
            }
        }

        # Each candidate timed in place
        set target [expr {$mean - $aim}]
        set best ""
        set best_score -1
        # A gate before the pin buffers delays the branch, so nets higher up
        # the tree come in, whose nearest pin may lie far from the macro. The
        # feed buffer is tried at that pin and a third and two thirds of the
        # way to the macro, which splits the wire between the two nets.
        set places {}
        foreach net [dict values $tried] {
            lassign [clock_net_nearest $net $x $y] distance near_x near_y
            foreach share {0.0 0.33 0.67} {
                lappend places [list $net [expr {round($near_x + ($x - $near_x) * $share)}] \
                    [expr {round($near_y + ($y - $near_y) * $share)}]]
            }
        }
        foreach place $places {
            lassign $place net pin_x pin_y
            $feed_buffer setLocation $pin_x $pin_y
            $input connect $net
            estimate_parasitics -placement
            set arrival 0.0
            foreach pin $pins {
                set arrival [expr {max($arrival, [get_property [get_pins $inst_name/$pin] arrival_max])}]
            }
            set slew [clock_net_worst_slew $net]
            foreach branch_net $branch_nets {
                set slew [expr {max($slew, [clock_net_worst_slew $branch_net])}]
            }
            set slowdown [expr {max(0.0, [clock_register_mean] - $mean)}]
            set score [expr {abs($arrival - $target) + 4 * $slowdown}]
            if {$slew > $max_slew} {
                set score [expr {$score + 1000}]
            }
            if {$best_score < 0 || $score < $best_score} {
                set best [list $net $pin_x $pin_y]
                set best_score $score
                set best_arrival $arrival
                set best_slew $slew
            }
            $input disconnect
        }
        lassign $best net pin_x pin_y
        $feed_buffer setLocation $pin_x $pin_y
        $input connect $net
        estimate_parasitics -placement
        set mean [clock_register_mean]
        puts [format "clock: %s (%s) fed from %s, %.1f ps before the mean register (aim %.1f), branch slew %.1f ps" \
            $inst_name [join $pins ,] [$net getName] [expr {$mean - $best_arrival}] $aim $best_slew]
    }
}

proc clock_report {dir tag} {
    lassign [clock_worst_slew] slew pin
    stage_figure $dir ${tag}_clock_slew_ps [format %.1f $slew]
    stage_figure $dir ${tag}_clock_slew_pin $pin
    foreach corner {ss ff} {
        stage_figure $dir ${tag}_clock_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
    }
    report_clock_latency -clocks clk > $dir/${tag}_clock_latency.rpt
    report_clock_skew -setup > $dir/${tag}_clock_skew.rpt
    report_clock_skew -hold >> $dir/${tag}_clock_skew.rpt
}

stage_load $out/place $design
kit_read_corners {ss ff}
read_sdc $sdc(func)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
kit_wire_rc $cts(wire_layer)
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)
kit_dont_use

# Port buffers
# Sign-off wants a buffer or an inverter between every port and the logic
# behind it, and placement leaves some ports on gates (AND2 and AO221 of the
# ingress and the configuration node). Each of those gets a buffer beside
# its pin, which later repairs leave in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set gate 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set gate 1
        }
    }
    if {!$gate} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
            -location $location -buffer_name portbuf -net_name portnet]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port \
            -location $location -buffer_name portbuf -net_name portnet]
    }
    set_dont_touch $buffer
    incr port_buffers
}
global_connect
detailed_placement
stage_figure $stage_dir port_buffers $port_buffers

# Clock tree
# The slew aim below the limit leaves room for the routed wires. The tree
# builder reads it from the clock path limit.
set clock_root [[$block findBTerm clk] getNet]
set detached [clock_detach_macros $clock_root]
clock_tree_synthesis -root_buf $cts(root) -buf_list $cts(buffers) -repair_clock_nets
set_propagated_clock [all_clocks]
macro_clock_branches $detached $cts(macro_buffer) $cts(macro_advance) $cts(port_macro_advance) \
    $cts(macro_branch_slew) $cts(feed_candidates)
global_connect
detailed_placement
check_placement -verbose

# Port budgets count from the mean clock arrival, which the constraints
# read off the tree once it is built.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $stage_dir tree
stage_report_timing $stage_dir tree ss
stage_report_timing $stage_dir tree ff

# Setup and hold repair, functional mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold repair, shift mode
# Neighbouring scan flops join QN to SI over a few microns, and the shift
# clock is the same tree, so these ends are repaired in their own mode.
read_sdc $sdc(shift)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
stage_report_timing $stage_dir shift ss
stage_report_timing $stage_dir shift ff

# Final timing, functional mode
# The shift repair and its legalization move cells under functional paths,
# so functional hold gets one more pass.
read_sdc $sdc(func)
set_max_transition $cts(max_slew) -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Size-down
# The memory and ingress gates take the slice over 52% utilization, so cells
# with plenty of setup slack give back area.
estimate_parasitics -placement
lassign [size_down_cells $size_down(setup_floor) $size_down(keep) $size_down(hold_floor) $size_down(max_slew)] \
    sized saved
stage_figure $stage_dir sized_down_cells $sized
stage_figure $stage_dir sized_down_um2 [format %.1f $saved]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report $stage_dir cts
foreach corner {ss ff} {
    stage_report_timing $stage_dir cts $corner
}
report_bus_paths $stage_dir cts ss
stage_report_area $stage_dir
stage_save $stage_dir $design
stage_check_design {VDD VSS}
