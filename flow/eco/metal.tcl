# Metal-only change on a finished layout: spare cells are reconnected, and
# only the nets whose pins change are routed, on the lower layers, while
# every other wire stays as it was.
#
# A change is a list of {instance {pin net pin net ...}}. A net that the
# layout lacks is created. Three sessions use these procedures: the patch
# (on the finished database), the route (on the patched DEF, with every
# other net held as special wiring) and the splice of the routed nets back
# into the patched DEF (scripts/def_splice.py).

# Patch
proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend ::eco_new_nets $name
    }
    return $net
}

# Reconnects the change's pins. Returns a dict net -> {gained pins} and the
# list of nets that lost a pin.
proc eco_apply_change {change} {
    set block [ord::get_db_block]
    set ::eco_new_nets {}
    set gained [dict create]
    set lost {}
    foreach entry $change {
        lassign $entry name pins
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name"
        }
        $inst setDoNotTouch 0
        foreach {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $name has no pin $pin"
            }
            set old [$iterm getNet]
            set net [eco_net $block $net_name]
            if {$old ne "NULL" && [$old getName] eq $net_name} {
                error "eco: $name/$pin is on $net_name already"
            }
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                $iterm disconnect
                lappend lost [$old getName]
            }
            $iterm connect $net
            dict lappend gained $net_name "$name/$pin"
        }
    }
    return [list $gained [lsort -unique $lost]]
}

# Highest routing level of a net's wire, 0 with none
proc eco_wire_top {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

# Plan of the route session: nets routed whole (new ones, ones that lost a
# pin, and ones that gained a pin with no wire above the held level), and
# nets that only gained pins but have wiring above it, which keep their wire
# and get a branch to the new pins.
proc eco_write_plan {file gained lost held_level} {
    set block [ord::get_db_block]
    set whole {}
    set branches {}
    dict for {name pins} $gained {
        set net [$block findNet $name]
        if {$name in $lost || $name in $::eco_new_nets || [eco_wire_top $net] < $held_level} {
            lappend whole $name
        } else {
            lappend branches [list $name $pins]
        }
    }
    foreach name $lost {
        if {$name ni $whole && ![dict exists $gained $name]} {
            lappend whole $name
        }
    }
    set stream [open $file w]
    puts $stream [list set eco_whole [lsort -unique $whole]]
    puts $stream [list set eco_branches $branches]
    close $stream
    puts "eco: [llength [lsort -unique $whole]] nets routed whole, [llength $branches] with a branch"
}

# Route session
# A branch net takes the new pins and the old load nearest them (the
# anchor, unless eco_anchors names one) from its net, which is held with its wire. The anchor's own via
# and pin landing stay out of the held wiring, since they become the
# branch's start.
proc eco_make_branches {branches} {
    set block [ord::get_db_block]
    set ::eco_anchor_boxes [dict create]
    set index 0
    set plan {}
    foreach entry $branches {
        lassign $entry name pins
        set net [$block findNet $name]
        set x 0
        set y 0
        set new_iterms {}
        foreach pin $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            lappend new_iterms $iterm
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set anchor ""
        set best 0
        if {[info exists ::eco_anchors] && [dict exists $::eco_anchors $name]} {
            set pin [dict get $::eco_anchors $name]
            set slash [string last / $pin]
            set anchor [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
            if {[$anchor getNet] ne $net} {
                error "eco: anchor $pin is not on $name"
            }
        }
        foreach iterm [expr {$anchor eq "" ? [$net getITerms] : {}}] {
            if {$iterm in $new_iterms || ![$iterm isInputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$anchor eq "" || $distance < $best} {
                set anchor $iterm
                set best $distance
            }
        }
        if {$anchor eq ""} {
            error "eco: $name has no load to branch from"
        }
        set branch [odb::dbNet_create $block eco_branch_$index]
        $branch setSigType SIGNAL
        set box [$anchor getBBox]
        set boxes [list [list M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        dict set ::eco_anchor_boxes $name $boxes
        $anchor disconnect
        $anchor connect $branch
        foreach iterm $new_iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend plan [list eco_branch_$index $name [[$anchor getInst] getName]/[[$anchor getMTerm] getName]]
        incr index
    }
    return $plan
}

proc eco_touches {boxes layer x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box name bx1 by1 bx2 by2
        if {$name eq $layer && $x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
            return 1
        }
    }
    return 0
}

# Every other routed signal net becomes special wiring, which the routers
# take as fixed. Returns the number of nets held.
proc eco_hold_nets {skip} {
    set block [ord::get_db_block]
    set held 0
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set boxes {}
        if {[dict exists $::eco_anchor_boxes [$net getName]]} {
            set boxes [dict get $::eco_anchor_boxes [$net getName]]
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [$via getBottomLayer]
                set box [$shape getBox]
                if {[llength $boxes] && [eco_touches $boxes [$bottom getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set layer [$shape getTechLayer]
                set box [$shape getBox]
                if {[llength $boxes] && [eco_touches $boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return $held
}

# Wire transfer
# The route session writes the wiring of each routed net as a list of the
# wire decoder's steps, and the load session encodes it again into the
# finished database, whose other wires are never rewritten. A branch's
# steps are appended to its net's wire.
proc eco_write_wires {file names} {
    set block [ord::get_db_block]
    set stream [open $file w]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "eco: $name has no wire after routing"
        }
        set steps {}
        set at [dict create]
        set x 0
        set y 0
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $::odb::dbWireDecoder_PATH} {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
                # A path from a junction starts again at the junction's point.
                lassign [dict get $at [$decoder getJunctionValue]] x y
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                lappend steps [list point $x $y]
            } elseif {$op == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                dict set at [$decoder getJunctionId] [list $x $y]
                lappend steps [list point $x $y]
            } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y ext
                dict set at [$decoder getJunctionId] [list $x $y]
                lappend steps [list point $x $y $ext]
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                dict set at [$decoder getJunctionId] [list $x $y]
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                dict set at [$decoder getJunctionId] [list $x $y]
                lappend steps [list via [[$decoder getVia] getName]]
            } elseif {$op == $::odb::dbWireDecoder_RECT} {
                lappend steps [list rect {*}[$decoder getRect]]
            } elseif {$op == $::odb::dbWireDecoder_ITERM} {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } elseif {$op == $::odb::dbWireDecoder_BTERM} {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            } else {
                error "eco: $name has a wire step ($op) that the transfer does not take"
            }
        }
        odb::delete_dbWireDecoder $decoder
        puts $stream [list $name $steps]
    }
    close $stream
}

# Encodes the written wires: each named net's wire is replaced, or, for a
# branch (branch -> net), appended to its net's wire.
proc eco_read_wires {file branches} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set stream [open $file]
    set count 0
    while {[gets $stream line] >= 0} {
        lassign $line name steps
        set append 0
        if {[dict exists $branches $name]} {
            set name [dict get $branches $name]
            set append 1
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name for its wire"
        }
        set wire [$net getWire]
        set encoder [odb::new_dbWireEncoder]
        if {$append} {
            if {$wire eq "NULL"} {
                error "eco: $name has no wire to branch from"
            }
            $encoder append $wire
        } else {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            $encoder begin [odb::dbWire_create $net]
        }
        foreach step $steps {
            set args [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $args layer type
                    $encoder newPath [$tech findLayer $layer] $type
                }
                point {
                    $encoder addPoint {*}$args
                }
                tech_via {
                    $encoder addTechVia [$tech findVia [lindex $args 0]]
                }
                via {
                    set block_via [$block findVia [lindex $args 0]]
                    if {$block_via eq "NULL"} {
                        error "eco: via [lindex $args 0] of $name is not in the layout"
                    }
                    $encoder addVia $block_via
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    lassign $args inst pin
                    $encoder addITerm [[$block findInst $inst] findITerm $pin]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $args 0]]
                }
            }
        }
        $encoder end
        odb::delete_dbWireEncoder $encoder
        incr count
    }
    close $stream
    return $count
}

# The router's own check on the whole layout, since the route session saw
# the held wiring only as special wiring
proc eco_check_drc {stage_dir} {
    drt::check_drc -output_file $stage_dir/eco_drc.rpt
    set markers 0
    set file [open $stage_dir/eco_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    stage_figure $stage_dir router_violations $markers
    if {$markers > 0} {
        error "eco: $markers router violations in the changed layout"
    }
}

proc eco_branch_map {file} {
    set map [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[llength $line] >= 2} {
            dict set map [lindex $line 0] [lindex $line 1]
        }
    }
    close $stream
    return $map
}
