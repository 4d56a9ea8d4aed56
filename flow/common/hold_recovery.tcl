# Hold buffers made surplus
# Hold repair pads short paths on estimated wires, and some of those paths
# later have far more hold slack than their buffers give, once setup repair
# has buffered the same paths. On paths short of setup, each hold buffer is
# taken out where hold in both modes keeps the margin plus a guard without
# its delay. Each removal is timed anew.
proc hold_buffer_delay {inst} {
    set input [get_pins [get_full_name $inst]/A]
    set output [get_pins [get_full_name $inst]/Y]
    set delays {}
    foreach edge {rise fall} {
        lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

proc recover_hold_buffers {func_sdc shift_sdc setup_goal hold_margin guard} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
        if {![string match BUF* [get_property $inst ref_name]]} {
            continue
        }
        set setup [get_property [get_pins [get_full_name $inst]/Y] slack_max]
        if {$setup < $setup_goal} {
            lappend candidates [list [get_full_name $inst] $setup]
        }
    }

    set removed {}
    foreach item [lsort -real -index 1 $candidates] {
        set name [lindex $item 0]
        set output [get_pins $name/Y]
        if {[get_property $output slack_max] >= $setup_goal} {
            continue
        }
        set delay [hold_buffer_delay [get_cells $name]]
        if {[get_property $output slack_min] - $delay - $guard < $hold_margin} {
            continue
        }
        read_sdc $shift_sdc
        set_propagated_clock [all_clocks]
        set shift_left [expr {[get_property $output slack_min] - [hold_buffer_delay [get_cells $name]] - $guard}]
        read_sdc $func_sdc
        set_propagated_clock [all_clocks]
        if {$shift_left >= $hold_margin} {
            remove_buffers [get_cells $name]
            lappend removed $name
            estimate_parasitics -global_routing
        }
    }
    puts "hold recovery: [llength $removed] of [llength $candidates] hold buffers under $setup_goal ps of setup taken out: $removed"
    return [llength $removed]
}
