# Clock tree of the top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/cts
stage_clear_figures $stage_dir

# A buffer of the hand-built tree, centred on a point and driving a net of
# its own
proc clock_buffer {name master x y input} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# A run of buffers along a path of straight legs, about the trunk spacing
# apart and one at the end of every leg. Legs within 5% of a whole number of
# spacings get that number, so that equal legs get equal runs. Returns the
# net of the last buffer.
proc clock_run {prefix net points} {
    set count 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, int(ceil($length / $::trunk_spacing - 0.05)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            incr count
            set net [clock_buffer ${prefix}_$count $::trunk_buffer \
                [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
                [expr {$y0 + ($y1 - $y0) * $step / double($steps)}] $net]
        }
        set x0 $x1
        set y0 $y1
    }
    dict set ::run_length $prefix $count
    return $net
}

proc clock_run_length {prefix} {
    return [dict get $::run_length $prefix]
}

proc clock_input_net {name} {
    return [[[$::block findInst $name] findITerm A] getNet]
}

# The net that feeds the driver of a net, or NULL at the port
proc clock_net_parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getFirstInput] getNet]
        }
    }
    return NULL
}

# The clock gate that a register sits behind, or nothing
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver getFirstInput] getNet]
    }
    return ""
}

# Delay buffers ahead of each of the given inputs, one round at a time,
# while a round brings the pins' mean arrival plus an offset nearer the aim
# at SS. The round that overshoots is taken back.
proc clock_delay_to_aim {name inputs pins offset aim} {
    set added 0
    set mean [expr {[mean_rise_arrival $pins ss] + $offset}]
    while {$mean < $aim && $added < $::max_delay_buffers} {
        set round {}
        foreach input $inputs {
            set old [$input getNet]
            lassign [scan_centre [$input getInst]] x y
            set net [clock_buffer clk_delay_${name}_[llength $round]_[expr {$added + 1}] $::delay_buffer \
                [um $x] [um $y] $old]
            $input disconnect
            $input connect $net
            lappend round [list $input $old $net]
        }
        estimate_parasitics -placement
        set next [expr {[mean_rise_arrival $pins ss] + $offset}]
        if {abs($next - $aim) >= abs($mean - $aim)} {
            foreach item $round {
                lassign $item input old net
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set buffer [$iterm getInst]
                    }
                }
                $input disconnect
                $input connect $old
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            estimate_parasitics -placement
            break
        }
        incr added
        set mean $next
    }
    puts [format "clock: %s %.1f ps at SS after %d delay buffers, aim %.1f" $name $mean $added $aim]
    stage_figure $::stage_dir delay_buffers_$name $added
}

# Worst hold slack at FF of the paths from an input port
proc port_hold_slack {port} {
    set paths [find_timing_paths -from $port -path_delay min -corner ff]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Libraries and design
kit_read_corners {ss ff}
foreach corner {ss ff} {
    read_liberty -corner $corner $slice_lib($corner)
}
stage_load $out/place $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc(func)
kit_wire_rc $clock_wire_layer
kit_dont_use
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)

# Slice insertion delay
# With the clock still ideal, the timer puts a block's clock pin at minus
# the insertion delay of its Liberty model, so the late value is read there
# for each corner.
foreach corner {ss ff} {
    set insertion($corner) [expr {-[lindex [rise_arrival_range [get_pins u_slice0/clk] $corner] 1]}]
    stage_figure $stage_dir slice_insertion_${corner}_ps [format %.1f $insertion($corner)]
}

# Fences
# The placement fences keep every cell that is not a member out of the west
# strip and the top region, and tree buffers are no members. With all cells
# placed they have done their work, so they go before the tree is built.
foreach fence [$block getRegions] {
    odb::dbRegion_destroy $fence
}

# Geometry
foreach name [concat $north_row $south_row] {
    set slice_box($name) [box_um [[$block findInst $name] getBBox]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [box_um [$blockage getBBox]]
    }
}
set core [box_um [$block getCoreArea]]
set trunk_x [expr {([lindex $slice_box(u_slice1) 2] + [lindex $slice_box(u_slice2) 0]) / 2.0}]
set middle_y [expr {([lindex $slice_box(u_slice0) 1] + [lindex $slice_box(u_slice4) 3]) / 2.0}]
set root_y [expr {[lindex $core 3] - 1.5}]
foreach name $north_row column {0 1 2 3} {
    set tap_x($column) [expr {([lindex $slice_box($name) 0] + [lindex $slice_box($name) 2]) / 2.0}]
}
set west_split [expr {($tap_x(0) + $tap_x(1)) / 2.0}]
set east_split [expr {($tap_x(2) + $tap_x(3)) / 2.0}]
set strip_east [lindex $slice_box(u_slice0) 0]
set strip_x [expr {([lindex $core 0] + $strip_east) / 2.0}]
set gap_x [expr {([lindex $slice_box(u_slice3) 2] + [lindex $keepout 0]) / 2.0}]
set region_x [expr {([lindex $keepout 0] + [lindex $core 2]) / 2.0}]
set region_y [expr {([lindex $keepout 3] + [lindex $core 3]) / 2.0}]

# Sinks
# Every sink comes off the clock port's net: the slices go on the trunk, the
# registers and clock gates on the branch of their side.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# Trunk
set net [clock_buffer clk_root $trunk_buffer $trunk_x $root_y $clock_net]
set centre [clock_run clk_down $net [list [list $trunk_x $root_y] [list $trunk_x $middle_y]]]
set west [clock_run clk_west $centre [list [list $trunk_x $middle_y] [list $west_split $middle_y]]]
set east [clock_run clk_east $centre [list [list $trunk_x $middle_y] [list $east_split $middle_y]]]
foreach column {0 1 2 3} split [list $west $west $east $east] from [list $west_split $west_split $east_split $east_split] {
    set tap($column) [clock_run clk_tap$column $split [list [list $from $middle_y] [list $tap_x($column) $middle_y]]]
    foreach name [list [lindex $north_row $column] [lindex $south_row $column]] {
        [[$block findInst $name] findITerm clk] connect $tap($column)
    }
}

# Branches
# The west branch runs along the middle channel into the strip. The region's
# branch runs east, north through the channel west of the keep-out and into
# the middle of the region.
set strip_root [clock_run clk_strip $west [list [list $west_split $middle_y] [list $strip_x $middle_y]]]
set region_root [clock_run clk_region $east [list [list $east_split $middle_y] [list $gap_x $middle_y] \
    [list $gap_x $region_y] [list $region_x $region_y]]]
set gates {}
set strip_gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [scan_centre $inst] x y
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[um $x] < $strip_east && $gate} {
        lappend strip_gates $inst
    } elseif {[um $x] < $strip_east} {
        $iterm connect $strip_root
    } elseif {$gate} {
        lappend gates $inst
    } else {
        $iterm connect $region_root
    }
}

# The clock gates of each side get a driver of their own at their centre,
# which hangs for now from the net before the side's root. A gate on the
# root net itself would drive its registers late and with a slow edge.
proc clock_gate_driver {name gates input} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $gates {
        lassign [scan_centre $inst] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set net [clock_buffer $name $::trunk_buffer [expr {$sum_x / [llength $gates]}] \
        [expr {$sum_y / [llength $gates]}] $input]
    foreach inst $gates {
        [$inst findITerm CLK] connect $net
    }
}
clock_gate_driver clk_gates $gates [clock_input_net clk_region_[clock_run_length clk_region]]
set strip_drivers {}
foreach inst $strip_gates {
    set name clk_strip_gate_[llength $strip_drivers]
    clock_gate_driver $name [list $inst] [clock_input_net clk_strip_[clock_run_length clk_strip]]
    lappend strip_drivers [list $name $inst]
}

detailed_placement
set hand_built {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|down|west|east|tap|strip|region|gates)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend hand_built $inst
    }
}
puts "clock: [llength $hand_built] trunk and branch buffers"

# Trees of the branches
# The tree builder gets the two branch roots and the gated nets, and leaves
# the trunk as it is.
set gated_nets [lmap inst [concat $gates $strip_gates] { [$inst findITerm GCLK] getNet }]
set tree_nets [lmap net [concat [list $strip_root $region_root] $gated_nets] { $net getName }]
set_max_transition -clock_path $clock_slew_aim [get_clocks clk]
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register groups
set west_pins {}
set west_gated_pins {}
set region_pins {}
set gated_pins {}
foreach pin [top_register_clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [scan_centre $inst] x y
    set gated [expr {[clock_gate_of $inst] ne ""}]
    if {[um $x] < $strip_east && $gated} {
        lappend west_gated_pins $pin
    } elseif {[um $x] < $strip_east} {
        lappend west_pins $pin
    } elseif {$gated} {
        lappend gated_pins $pin
    } else {
        lappend region_pins $pin
    }
}
set slice_pins [get_pins [lmap name [concat $north_row $south_row] { string cat $name /clk }]]

# Clock gates
# The gated registers sit one gate and one tree deeper than the free ones of
# the region. Their driver moves up the branch, from the region's root net
# on, to the net that brings the two means closest. With the decoder's gate
# among them, the gated registers ran early even from the net before the
# root, so the root net is tried too.
set gate_driver [[$block findInst clk_gates] findITerm A]
set candidate $region_root
set best ""
for {set level 0} {$level < $gate_search_depth && $candidate ne "NULL"} {incr level} {
    $gate_driver disconnect
    $gate_driver connect $candidate
    estimate_parasitics -placement
    set gap [expr {[mean_rise_arrival $gated_pins ss] - [mean_rise_arrival $region_pins ss]}]
    puts [format "clock: gates from %s, %.1f ps after the free registers" [$candidate getName] $gap]
    if {$best eq "" || abs($gap) < abs($best_gap)} {
        set best $candidate
        set best_gap $gap
    }
    set candidate [clock_net_parent_net $candidate]
}
$gate_driver disconnect
$gate_driver connect $best
estimate_parasitics -placement
stage_figure $stage_dir gated_offset_ss_ps [format %.1f $best_gap]

# The strip's gated registers are port registers, and each skid gate's tree
# comes out a little different, so each gate has a driver of its own that
# is searched the same way, against the free registers of the strip, but
# only along the strip's own run, below the point where the strip's delay
# buffers go in.
set top_of_run [clock_input_net clk_strip_1]
set strip_worst 0.0
foreach item $strip_drivers {
    lassign $item name gate
    set gate_pins {}
    foreach pin $west_gated_pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[clock_gate_of $inst] eq [$gate getName]} {
            lappend gate_pins $pin
        }
    }
    set gate_driver [[$block findInst $name] findITerm A]
    set candidate $strip_root
    set best ""
    while {$candidate ne "NULL" && [$candidate getName] ne [$top_of_run getName]} {
        $gate_driver disconnect
        $gate_driver connect $candidate
        estimate_parasitics -placement
        set gap [expr {[mean_rise_arrival $gate_pins ss] - [mean_rise_arrival $west_pins ss]}]
        puts [format "clock: %s from %s, %.1f ps after the free registers" [$gate getName] [$candidate getName] $gap]
        if {$best eq "" || abs($gap) < abs($best_gap)} {
            set best $candidate
            set best_gap $gap
        }
        set candidate [clock_net_parent_net $candidate]
    }
    $gate_driver disconnect
    $gate_driver connect $best
    set strip_worst [expr {max($strip_worst, abs($best_gap))}]
}
estimate_parasitics -placement
stage_figure $stage_dir strip_gated_offset_ss_ps [format %.1f $strip_worst]

# Offsets
# Every slice pin is launched earlier than the top registers by the slice's
# own insertion delay. The latest of the three groups sets the aim, and the
# others get delay buffers ahead of their root, the slices one at each tap.
set aim [expr {max([mean_rise_arrival $slice_pins ss] + $insertion(ss), \
    [mean_rise_arrival [concat $west_pins $west_gated_pins] ss], \
    [mean_rise_arrival [concat $region_pins $gated_pins] ss])}]
puts [format "clock: aim %.1f ps at SS for the top registers" $aim]
set taps [lmap column {0 1 2 3} { [$block findInst clk_tap${column}_[clock_run_length clk_tap$column]] findITerm A }]
clock_delay_to_aim slices $taps $slice_pins $insertion(ss) $aim
clock_delay_to_aim strip [list [[$block findInst clk_strip_1] findITerm A]] \
    [concat $west_pins $west_gated_pins] 0 $aim
clock_delay_to_aim region [list [[$block findInst clk_region_1] findITerm A]] \
    [concat $region_pins $gated_pins] 0 $aim
detailed_placement

# Port buffers
# Sign-off asks for a buffer at every port that switches. Inputs that reach a
# slice pin or a gate straight from their pin, as some scan inputs and client
# inputs do after placement, get one beside the pin, and so do outputs that a
# slice pin drives straight, as the slices' scan outputs near the edge do.
set core_box [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [um $x] [um $y]] -buffer_name port_buffer_$name -net_name port_$name]
    set_dont_touch $buffer
    incr buffered
}
detailed_placement
stage_figure $stage_dir port_buffers $buffered

# The hand-built part of the tree is kept as it is by the repair steps.
foreach inst [$block getInsts] {
    if {[regexp {^clk_} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Tree figures
estimate_parasitics -placement
report_tree_offsets $stage_dir tree
report_clock_skew -setup > $stage_dir/clock_skew.rpt
report_clock_skew -hold >> $stage_dir/clock_skew.rpt

# Port budgets count from the mean clock arrival, which the constraints read
# off the tree once it is built.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report_timing $stage_dir tree ss
stage_report_timing $stage_dir tree ff

# Input hold at the ports
# An input's hold check pays the derates on the whole clock latency, some
# 30 ps at FF. That delay goes right behind the pin, on the port's own
# branch. The repair would put it at the register, after the gate where the
# port meets the slice's ready, and take the ready's setup slack with it.
set padded 0
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set short {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] in {clk scan_en}} {
            continue
        }
        set margin $hold_margin
        foreach pattern $gated_port_inputs {
            if {[string match $pattern [get_full_name $port]]} {
                set margin $gated_port_hold_margin
            }
        }
        set slack [port_hold_slack $port]
        if {$slack < $margin} {
            lappend short [list $port $slack $margin]
        }
    }
    if {[llength $short] == 0} {
        break
    }
    foreach item $short {
        lassign $item port slack margin
        set count [expr {max(1, int(ceil(($margin - $slack) / $port_hold_step)))}]
        set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $port_hold_buffer -net [get_nets -of_objects $port] \
                -buffer_name port_hold_$name -net_name port_hold_$name
            incr padded
        }
    }
    estimate_parasitics -placement
    puts "ports: round $round, [llength $short] inputs short of hold"
}
detailed_placement
estimate_parasitics -placement
stage_figure $stage_dir port_hold_buffers $padded

# Setup and hold repair, functional mode
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold repair, shift mode
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
stage_report_timing $stage_dir shift ss
stage_report_timing $stage_dir shift ff

# Final timing, functional mode
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Cells made here by hand have no supply connection of their own.
global_connect
stage_check_design {VDD VSS}
stage_report_area $stage_dir
foreach corner {ss ff} {
    stage_report_timing $stage_dir cts $corner
}
report_tree_offsets $stage_dir cts
array set abstract_endpoints {}
report_bus_paths $stage_dir/func_bus_paths abstract_endpoints
stage_save $stage_dir $design
