# Scan flops and chains, by odb

# Swap
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both have
# only QN, so the function is unchanged, and every chain inverts at each
# flop. The new instance keeps the old name for the equivalence check.
proc scan_swap {enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}__plain
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        incr swapped
    }

    set plain {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
            lappend plain "[$inst getName] ($name)"
        }
    }
    if {[llength $plain]} {
        error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
    }
    puts "scan_swap: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items to order: a flop alone where it sits on the clock port's own net,
# and all flops behind one clock gate as one item at their centre. A chain
# that keeps each gate's flops together changes clock branch seldom, and
# every change of branch costs hold buffers on the scan input.
proc scan_items {flops} {
    set groups {}
    set items {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        lassign [scan_centre $inst] x y
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            lappend items [list $x $y [list $inst]]
        } else {
            dict lappend groups [$net getName] [list $x $y $inst]
        }
    }
    dict for {name members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set count [llength $members]
        set ordered [lmap member [lsort -integer -index 0 $members] { lindex $member 2 }]
        lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $ordered]
    }
    return $items
}

# Order of one column of items
# The west half runs from the outer edge to the inner one and the east half
# back, so a chain starts and ends near its scan pins on the outer edge. In
# each band of rows the direction alternates.
proc scan_column_order {items band} {
    set items [lsort -integer -index 0 $items]
    set half [expr {[llength $items] / 2}]
    set west [lrange $items 0 [expr {$half - 1}]]
    set east [lrange $items $half end]
    set order {}
    foreach side {west east} descending {1 0} {
        set bands {}
        foreach item [set $side] {
            dict lappend bands [expr {[lindex $item 1] / $band}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$descending} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            foreach item $row {
                lappend order {*}[lindex $item 2]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Its driver goes, and the port moves to
# the net of the chain's last flop.
proc scan_drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# Stitch
# Items are split by x into as many columns as there are chains, with about
# equal counts of flops, and chain k takes the k-th column from the west.
# Returns the lengths.
proc scan_stitch {chains max_length {in_port scan_in} {out_port scan_out} {band_um 2.16}} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set flops [scan_flops]
    set total [llength $flops]
    set items [lsort -integer -index 0 [scan_items $flops]]
    set lengths {}
    set taken 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set quota [expr {($chain + 1) * $total / $chains}]
        set column {}
        while {[llength $items] && ($taken < $quota || $chain == $chains - 1)} {
            set items [lassign $items item]
            lappend column $item
            incr taken [llength [lindex $item 2]]
        }
        set order [scan_column_order $column $band]
        if {[llength $order] > $max_length} {
            error "scan_stitch: chain $chain would hold [llength $order] flops, over $max_length"
        }
        set previous [scan_port_net $block "${in_port}\[$chain\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        scan_drive_port $block "${out_port}\[$chain\]" $previous
        lappend lengths [llength $order]
    }
    puts "scan_stitch: chains of [join $lengths {, }] flops"
    return $lengths
}
