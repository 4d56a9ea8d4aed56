# Slice pins

# Ports of a bus lane, in a fixed order of fields
# A lane takes bits [w*lane+w-1 : w*lane] of every port whose name starts
# with the prefix, w being the port's width over the number of lanes (the
# width of PREFIX_valid).
proc lane_ports {prefix lane} {
    set fields {}
    foreach port [get_ports ${prefix}_*] {
        set name [get_full_name $port]
        if {[regexp "^${prefix}_(\\w+)\\\[(\\d+)\\\]$" $name -> field bit]} {
            dict lappend fields $field $bit
        } elseif {[regexp "^${prefix}_(\\w+)$" $name -> field]} {
            dict lappend fields $field ""
        }
    }
    set lanes [llength [dict get $fields valid]]
    if {$lane >= $lanes} {
        return {}
    }
    set ports {}
    foreach field [concat valid [lsort [lsearch -all -inline -not [dict keys $fields] valid]]] {
        set bits [dict get $fields $field]
        set width [expr {[llength $bits] / $lanes}]
        if {$bits eq "{}"} {
            lappend ports ${prefix}_$field
            continue
        }
        for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
            lappend ports "${prefix}_$field\[$bit\]"
        }
    }
    return $ports
}

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# West and east edges
# Each bus names the port prefix on the west and on the east edge. Lanes
# that exist on one edge only (client lane 3 in, return lane 3 out) keep
# their slot on the other edge empty, so the heights still match.
set side_prefix(cli) {cli_in cli_out}
set side_prefix(sub) {sub_in sub_out}
set side_prefix(pos) {pos_out pos_in}
set side_prefix(creq) {creq_out creq_in}
set side_prefix(crsp) {crsp_in crsp_out}
set pin_length 0.24
set y $pin_side_start
set side_placed 0
foreach {bus lane} $pin_side_order {
    lassign $side_prefix($bus) west_prefix east_prefix
    set west [lane_ports $west_prefix $lane]
    set east [lane_ports $east_prefix $lane]
    set count [expr {max([llength $west], [llength $east])}]
    if {$count == 0} {
        error "pins: bus $bus has no lane $lane on either edge"
    }
    foreach edge {west east} x [list [expr {$pin_length / 2}] [expr {$width - $pin_length / 2}]] {
        set bit_y $y
        foreach port [set $edge] {
            set track_y [on_track $bit_y 0.012 0.048]
            place_pin -pin_name $port -layer $pin_layer(side) -location [list $x $track_y] \
                -pin_size [list $pin_length 0.024]
            set bit_y [expr {$bit_y + $pin_pitch}]
            incr side_placed
        }
    }
    set y [expr {$y + $count * $pin_pitch + $pin_bus_gap}]
}
set side_top [expr {$y - $pin_bus_gap}]
set macro_floor [expr {double($macro_bottom) / $dbu - $row_halo}]
if {$side_top > $macro_floor} {
    error [format "pins: the side pins reach %.2f um, above the macro row at %.2f um" $side_top $macro_floor]
}
puts [format "pins: %d side pins from %.2f to %.2f um" $side_placed $pin_side_start $side_top]

# Inner (south) edge
# clk stands at the centre, where the top's trunk taps it. The others keep a
# few tracks away from it on both sides.
set centre [on_track [expr {$width / 2}] 0.012 0.048]
place_pin -pin_name clk -layer $pin_layer(end) -location [list $centre [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
set west_ports [lmap port [get_ports {scan_en rst_n}] { get_full_name $port }]
set east_ports [lsort -dictionary [lmap port [get_ports slice_id*] { get_full_name $port }]]
foreach ports [list $west_ports $east_ports] step [list -$pin_end_spacing $pin_end_spacing] {
    set x [expr {$centre + 2 * $step}]
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer(end) \
            -location [list [on_track $x 0.012 0.048] [expr {$pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length]
        set x [expr {$x + $step}]
    }
}

# Outer (north) edge
# Chain k enters and leaves over the k-th pin channel from the west, where
# its wires can come down between the macros.
set chains [llength [get_ports scan_in*]]
if {$chains > [llength $macro_channels]} {
    error "pins: $chains scan chains but only [llength $macro_channels] pin channels"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $macro_channels $chain] left right
    set middle [expr {($left + $right) / 2.0 / $dbu}]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-0.6 0.6} {
        place_pin -pin_name $port -layer $pin_layer(end) \
            -location [list [on_track [expr {$middle + $offset}] 0.012 0.048] [expr {$height - $pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length]
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
