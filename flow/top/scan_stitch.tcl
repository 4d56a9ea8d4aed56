# Scan chains of the top, stitched by location after the first placement

# Chains
# Chain 0 takes the west strip north of the middle channel and chain 1 the
# strip south of it. Chains 2 and 3 take all other scan flops, chain 2 the
# northern half and chain 3 the southern half, and both enter from the south
# edge west of the keep-out.
set strip_east [lindex [box_um [[$block findInst u_slice0] getBBox]] 0]
set middle_y [expr {([lindex [box_um [[$block findInst u_slice0] getBBox]] 1] \
    + [lindex [box_um [[$block findInst u_slice4] getBBox]] 3]) / 2.0}]
foreach chain {0 1 2 3} {
    set members($chain) {}
}
set east_flops {}
foreach inst [scan_flops] {
    lassign [scan_centre $inst] x y
    set x [um $x]
    set y [um $y]
    if {$x < $strip_east} {
        lappend members([expr {$y > $middle_y ? 0 : 1}]) [list $inst $x $y]
    } else {
        lappend east_flops [list $inst $x $y]
    }
}
set east_flops [lsort -real -index 2 $east_flops]
set half [expr {[llength $east_flops] / 2}]
set members(3) [lrange $east_flops 0 [expr {$half - 1}]]
set members(2) [lrange $east_flops $half end]

# Order
# Each chain runs through bands of rows, alternating direction from band to
# band, starting at the end nearest its scan input: chain 0 from the north,
# the others from the south.
proc serpentine {flops band from_north} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$from_north} {
        set order [lreverse $order]
    }
    set ordered {}
    set forward 1
    foreach row $order {
        set run [lsort -real -index 1 [dict get $rows $row]]
        if {!$forward} {
            set run [lreverse $run]
        }
        foreach item $run {
            lappend ordered [lindex $item 0]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# The synchronizer's first stage takes rst_n straight from its port, and a
# chain must not end on it.
set reset_net [[$block findBTerm rst_n] getNet]

set chain_report [open $stage_dir/scan_chains.txt w]
foreach chain {0 1 2 3} {
    set flops [serpentine $members($chain) $chain_band [expr {$chain == 0}]]
    set length [llength $flops]
    if {$length == 0} {
        error "scan chain $chain has no flops"
    }
    if {$length > $max_chain_length} {
        error "scan chain $chain has $length flops, over $max_chain_length"
    }
    set last [lindex $flops end]
    if {[[$last findITerm D] getNet] eq $reset_net && $length > 1} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop]
    }

    # The port was tied low by synthesis. Its tie and buffers go once the
    # port is taken off their net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1} {
            break
        }
        set driver [lindex $drivers 0]
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    puts $chain_report "chain $chain $length [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $chain_report
