# Spare cells for metal-only changes, by odb

# Island contents: kind, master, count and row. Every gate input and the
# flop's D go to the island's tie-low net; the outputs stay open.
set spare_contents {
    dff   DFFHQNx1 1 0
    aoi22 AOI22x1  1 0
    oai22 OAI22x1  1 0
    tielo TIELOx1  1 0
    nand2 NAND2x1  2 1
    nor2  NOR2x1   2 1
    inv   INVx1    2 1
    buf   BUFx2    1 1
    tiehi TIEHIx1  1 1
}
set spare_box_margin 3.0

proc spare_row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "spares: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Island centres that fall on a macro, its halo or a hard blockage are an
# error, since the plan's count must hold.
proc spare_check_point {block x y halo} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
            && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            error "spares: island centre ($x, $y) lies on [$inst getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            error "spares: island centre ($x, $y) lies on a placement blockage"
        }
    }
}

# One island centred at (x, y) um, in two rows. Returns its box in um.
proc spare_island {block island x y vt clock_net} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    spare_check_point $block $cx $cy [expr {round(2.0 * $dbu)}]
    set tag [format "spare_i%02d" $island]

    set rows [list [spare_row_at $block $cx $cy]]
    set above [[[lindex $rows 0] getBBox] yMax]
    lappend rows [spare_row_at $block $cx [expr {$above + 1}]]

    # Cells of each row, and the row's width
    set cells {0 {} 1 {}}
    set widths {0 0 1 0}
    foreach {kind base count row} $::spare_contents {
        set master [$db findMaster ${base}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "spares: no master ${base}_ASAP7_75t_$vt"
        }
        for {set n 1} {$n <= $count} {incr n} {
            dict lappend cells $row [list ${tag}_${kind}_$n $master]
            dict incr widths $row [$master getWidth]
        }
    }

    set tie_net [odb::dbNet_create $block ${tag}_lo]
    $tie_net setSigType SIGNAL
    foreach row_index {0 1} {
        set row [lindex $rows $row_index]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set left [expr {$cx - [dict get $widths $row_index] / 2}]
        set left [expr {$origin + (($left - $origin) / $site) * $site}]
        set bottom [[$row getBBox] yMin]
        foreach cell [dict get $cells $row_index] {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [$master getWidth]
            spare_connect $inst $tie_net $clock_net
        }
    }
    $tie_net setDoNotTouch 1

    # Box: both rows' spans, widened by the margin
    set width [expr {max([dict get $widths 0], [dict get $widths 1]) / double($dbu)}]
    set margin $::spare_box_margin
    set x1 [expr {$cx / double($dbu) - $width / 2 - $margin}]
    set y1 [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu) - $margin}]
    set x2 [expr {$cx / double($dbu) + $width / 2 + $margin}]
    set y2 [expr {[[[lindex $rows 1] getBBox] yMax] / double($dbu) + $margin}]
    return [list $x1 $y1 $x2 $y2]
}

proc spare_connect {inst tie_net clock_net} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TIELO* $name]} {
        [$inst findITerm L] connect $tie_net
    } elseif {[string match DFF* $name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
    } elseif {![string match TIEHI* $name]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
    }

    # The tree builder refuses a dont_touch flop, so only the gates get it.
    if {![string match DFF* $name]} {
        $inst setDoNotTouch 1
    }
}

# Islands at the given centres, numbered from 1, with the plan written for
# the spare check
proc spare_create {centres vt clock_port plan} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set stream [open $plan w]
    puts $stream "island,x_um,y_um,box_x1_um,box_y1_um,box_x2_um,box_y2_um"
    set island 0
    foreach centre $centres {
        lassign $centre x y
        incr island
        set box [spare_island $block $island $x $y $vt $clock_net]
        puts $stream [format "%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $island $x $y {*}$box]
    }
    close $stream
    global_connect
    puts "spares: $island islands of [spare_island_size] cells"
    return $island
}

proc spare_island_size {} {
    set size 0
    foreach {kind base count row} $::spare_contents {
        incr size $count
    }
    return $size
}

# After legalization the spares stay where they are.
proc spare_fix {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed cells fixed"
}

# Island centres for a group of cells: the cells are sorted along the longer
# side of their bounding box and cut into equal parts, and each part's
# centroid is one centre.
proc spare_group_centres {patterns parts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                break
            }
        }
    }
    if {[llength $points] < $parts} {
        error "spares: [llength $points] cells match $patterns"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set centres {}
    set count [llength $points]
    for {set part 0} {$part < $parts} {incr part} {
        set chunk [lrange $points [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set sx 0.0
        set sy 0.0
        foreach point $chunk {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sx / [llength $chunk] / $dbu}] [expr {$sy / [llength $chunk] / $dbu}]]
    }
    return $centres
}
