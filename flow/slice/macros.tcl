# Macro row along the outer (north) edge, with columns of stacked macros

proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# The instance of a row item {kind index ...}
proc macro_of {item} {
    global macro_list macro_master
    lassign $item kind index
    set inst [lindex $macro_list($kind) $index]
    if {$inst eq ""} {
        error "macros: no $kind $index among [llength $macro_list($kind)] $macro_master($kind)"
    }
    return $inst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Instances by kind
# Index i of a kind is the i-th instance by name, so bank 2 is the third
# fakeram_256x64 (g_bank[2] in the buffer).
set macro_used {}
foreach kind [array names macro_master] {
    set macro_list($kind) [macro_instances $macro_master($kind)]
}
set macro_width 0
set channel_count 0
set back_count 0
foreach item $macro_row {
    switch [lindex $item 0] {
        channel { incr channel_count }
        back { incr back_count }
        column {
            set column_width 0
            foreach part [lrange $item 1 end] {
                set inst [macro_of $part]
                set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
                lappend macro_used $inst
            }
            incr macro_width $column_width
        }
        default {
            set inst [macro_of $item]
            incr macro_width [[$inst getMaster] getWidth]
            lappend macro_used $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macro_used} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the row"
    }
}

# Channel width
# The row fills the core from its west edge to its east edge, and what the
# macros and the back-to-back gaps leave is split among the pin channels.
set site_step [expr {round(0.054 * $dbu)}]
set track_step [expr {round(0.048 * $dbu)}]
set back_gap [expr {round($macro_back_gap * $dbu)}]
set free [expr {[$core dx] - $macro_width - $back_count * $back_gap}]
set channel [expr {($free / $channel_count) / $site_step * $site_step}]
set leftover [expr {$free - $channel * $channel_count}]
if {$channel < round(4.0 * $dbu)} {
    error "macros: pin channels of [expr {double($channel) / $dbu}] um are too narrow"
}
puts [format "macros: %d pin channels of %.3f um" $channel_count [expr {double($channel) / $dbu}]]

# Placement
# Each macro's top edge meets the core's top edge to within one M4 track,
# and its y is a multiple of the M4 pitch, which puts its pins on tracks.
set x [expr {[$core xMin] + $leftover / 2}]
set macro_channels {}
foreach item $macro_row {
    switch [lindex $item 0] {
        channel {
            lappend macro_channels [list $x [expr {$x + $channel}]]
            incr x $channel
        }
        back {
            incr x $back_gap
        }
        column {
            # A column stands from the core's top edge down, each macro
            # aligned to the column's west edge, with macro_stack_gap between
            # them.
            set top [$core yMax]
            set stack_gap [expr {round($macro_stack_gap * $dbu)}]
            set column_width 0
            foreach part [lrange $item 1 end] {
                lassign $part kind index orient
                set inst [macro_of $part]
                set master [$inst getMaster]
                set y [expr {($top - [$master getHeight]) / $track_step * $track_step}]
                place_macro -macro_name [$inst getName] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -orientation $orient -exact
                $inst setPlacementStatus FIRM
                set top [expr {$y - $stack_gap}]
                set column_width [expr {max($column_width, [$master getWidth])}]
            }
            incr x $column_width
        }
        default {
            lassign $item kind index orient
            set inst [macro_of $item]
            set master [$inst getMaster]
            set y [expr {([$core yMax] - [$master getHeight]) / $track_step * $track_step}]
            place_macro -macro_name [$inst getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -orientation $orient -exact
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
        }
    }
}
set macro_bottom [$core yMax]
foreach inst $macro_used {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
}
