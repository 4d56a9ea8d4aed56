# Clock pins of macros around clock tree synthesis
#
# The tree builder would put the SRAMs on a tree of their own, with a
# latency of its own choosing. So their clock pins are taken off before the
# tree is built and hung on the register tree afterwards. A macro clock pin
# behind a clock gate stays on the gate's output, and the gate's clock pin
# comes off instead. Each item is {macro pin root gate}, with an empty gate
# for a pin that sat on the root itself.

proc clock_detach_macros {root} {
    set detached {}
    set gates 0
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$root getName] {}]
            $iterm disconnect
            continue
        }
        if {![string match ICG* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
            continue
        }
        set gated [[$inst getFirstOutput] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set loads {}
        set macros_only 1
        foreach load [$gated getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lappend loads $load
            if {![[[$load getInst] getMaster] isBlock]} {
                set macros_only 0
            }
        }
        if {!$macros_only || [llength $loads] == 0} {
            continue
        }
        foreach load $loads {
            lappend detached [list [[$load getInst] getName] [[$load getMTerm] getName] [$root getName] \
                [$inst getName]]
        }
        $iterm disconnect
        incr gates
    }
    puts "clock: [llength $detached] macro clock pins taken off [$root getName], $gates of them behind clock gates"
    return $detached
}

# Nets of the tree below one root, reached through buffers and inverters
# alone, so none is behind a clock gate
proc clock_tree_nets {root} {
    set nets {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Distance from a point to the nearest pin of a net, macros left out
proc clock_net_distance {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            continue
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The net that feeds the driver of a net, or the net itself at the root
proc clock_net_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] getFirstInput]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

# Mean clock arrival of the registers. Only differences between such means
# and macro pins are used, so one property serves for all of them.
proc clock_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / max($count, 1)}]
}

# Each macro is clocked by a buffer of its own beside its clock pins, fed
# from the tree net that clocks it closest to ADVANCE before the mean
# register while slowing the registers least. The fakeram inputs need 50 ps
# of hold and the engine's memory-to-memory paths do not mind, so an early
# memory clock spares most of the hold buffers. The candidates are the tree
# nets nearest the buffer and the nets above them, each timed in place.
proc clock_attach_macros {detached buffer advance {candidates 6}} {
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
    set target [expr {$mean - $advance}]
    set trees {}
    dict for {key pins} $pins_of {
        lassign $key inst_name root_name
        if {![dict exists $trees $root_name]} {
            dict set trees $root_name [clock_tree_nets [$block findNet $root_name]]
        }
        set inst [$block findInst $inst_name]
        lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
        set box [$inst getBBox]
        if {[string match *Y* [$inst getOrient]]} {
            set x [expr {[$box xMax] + $dbu}]
        } else {
            set x [expr {[$box xMin] - $dbu - [$master getWidth]}]
        }
        set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
        set driver [odb::dbInst_create $block $master $name]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        set macro_net [odb::dbNet_create $block clknet_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]]
        $macro_net setSigType CLOCK
        [$driver getFirstOutput] connect $macro_net
        foreach pin $pins {
            set gate [dict get $gate_of [list $inst_name $pin]]
            if {$gate eq ""} {
                [$inst findITerm $pin] connect $macro_net
            } else {
                set gate_inst [$block findInst $gate]
                if {[string match *Y* [$inst getOrient]]} {
                    $gate_inst setLocation [expr {$x + [$master getWidth]}] $y
                } else {
                    $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth]}] $y
                }
                $gate_inst setPlacementStatus PLACED
                [$gate_inst findITerm CLK] connect $macro_net
            }
        }
        set input [$driver getFirstInput]

        set ranked {}
        foreach net [dict get $trees $root_name] {
            set distance [clock_net_distance $net $x $y]
            if {$distance >= 0} {
                lappend ranked [list $distance $net]
            }
        }
        # The nearest nets are mostly leaves, which clock the macro late, so
        # the nets above them come in too.
        set tried {}
        foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$candidates - 1}]] {
            set net [lindex $item 1]
            for {set level 0} {$level < 3} {incr level} {
                dict set tried [$net getName] $net
                set net [clock_net_parent $net]
            }
        }
        set best ""
        set best_score -1
        foreach net [dict values $tried] {
            $input connect $net
            estimate_parasitics -placement
            set arrival 0.0
            foreach pin $pins {
                set arrival [expr {max($arrival, [get_property [get_pins $inst_name/$pin] arrival_max])}]
            }
            set slowdown [expr {max(0.0, [clock_register_mean] - $mean)}]
            set score [expr {abs($arrival - $target) + 4 * $slowdown}]
            if {$best_score < 0 || $score < $best_score} {
                set best $net
                set best_score $score
                set best_arrival $arrival
                set best_slowdown $slowdown
            }
            $input disconnect
        }
        $input connect $best
        estimate_parasitics -placement
        set mean [clock_register_mean]
        set target [expr {$mean - $advance}]
        puts [format "clock: %s (%s) by %s from %s, %.1f ps before the mean register (aim %.1f), registers %.1f ps later" \
            $inst_name [join $pins ,] $name [$best getName] [expr {$mean - $best_arrival}] $advance $best_slowdown]
    }
}
