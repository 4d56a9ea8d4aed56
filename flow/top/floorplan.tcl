# Floorplan of the top

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $out/floorplan
file mkdir $stage_dir

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Libraries and netlist
kit_read_lefs
read_lef $slice_lef
read_verilog $netlist
link_design $design

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die
set slice_master [$db findMaster $slice_design]
set slice_w [um [$slice_master getWidth]]
set slice_h [um [$slice_master getHeight]]
set die_h [snap [expr {2 * $slice_h + $middle_channel + 2 * $edge_margin}] 0.27]
set die_w [snap [expr {$aspect_ratio * $die_h}] 0.054]
initialize_floorplan \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_inset $core_inset [expr {$die_w - $core_inset}] [expr {$die_h - $core_inset}]] \
    -site $kit_site
kit_tracks

# Slices
# North row R0 and south row MX, so that every slice turns its inner edge
# to the middle channel. The placer moves each copy onto the pin tracks, so
# the real channels can be a few nanometres wider than set.
set row_y(north) [expr {$edge_margin + $slice_h + $middle_channel}]
set row_y(south) $edge_margin
set row_orient(north) R0
set row_orient(south) MX
foreach row {north south} {
    set column 0
    foreach name [set ${row}_row] {
        set x [expr {$client_strip + $column * ($slice_w + $slice_channel)}]
        place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $row_orient($row)
        [$block findInst $name] setPlacementStatus FIRM
        incr column
    }
}
foreach name [concat $north_row $south_row] {
    set slice_box($name) [box_um [[$block findInst $name] getBBox]]
}

# Keep-out
# The PLL corner takes the whole east column up to a tenth of the die. No
# cell, wire or via of any layer may go there, so every layer is obstructed
# and the rows under it are cut.
set east_x [expr {[lindex $slice_box(u_slice3) 2] + $keepout_channel}]
set keepout_w [expr {$die_w - $east_x}]
set keepout_h [snap [expr {$keepout_share * $die_w * $die_h / $keepout_w}] 0.27]
set keepout [list $east_x 0 $die_w $keepout_h]
create_blockage -region $keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer \
            [expr {round($east_x * $dbu)}] 0 [expr {round($die_w * $dbu)}] [expr {round($keepout_h * $dbu)}]
    }
}
set keepout_left [expr {round(($east_x - $slice_halo) * $dbu)}]
set keepout_top [expr {round(($keepout_h + $slice_halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} {
        continue
    }
    set row_site [$row getSite]
    set site_w [$row_site getWidth]
    set sites [expr {($keepout_left - [$box xMin]) / $site_w}]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $sites $site_w
}

# Regions
set core [box_um [$block getCoreArea]]
set west_strip [list [lindex $core 0] [lindex $core 1] \
    [expr {[lindex $slice_box(u_slice0) 0] - $slice_halo}] [lindex $core 3]]
set top_region [list $east_x [expr {$keepout_h + $top_region_halo}] \
    [lindex $core 2] [lindex $core 3]]

# Taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $slice_halo \
    -halo_width_y $slice_halo

# Pins
# Each list is spread evenly between two points on one edge, in order.
proc spread_pins {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set layer $::pin_layer($edge)
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_w $along] }
            north { set location [list $along $::die_h] }
            south { set location [list $along 0] }
        }
        if {[$::block findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Clients on the west edge, in slice order from north to south. Each row's
# four clients share the height of that row.
foreach row {north south} first {0 4} {
    set top [lindex $slice_box([lindex [set ${row}_row] 0]) 3]
    set bottom [lindex $slice_box([lindex [set ${row}_row] 0]) 1]
    set band [expr {($top - $bottom) / 4.0}]
    for {set k $first} {$k < $first + 4} {incr k} {
        set names [concat \
            [bits cli_valid $k 1] [bits cli_ready $k 1] [bits cli_sof $k 1] [bits cli_eof $k 1] \
            [bits cli_sid [expr {7 * $k}] 7] [bits cli_data [expr {32 * $k}] 32]]
        set upper [expr {$top - ($k - $first) * $band}]
        spread_pins $names west $upper [expr {$upper - $band}]
    }
}

# ODU4 output on the east edge, north of the keep-out
set odu_pins [concat odu_valid odu_mfs odu_ts1 [bits odu_just 0 8] [bits odu_data 0 128]]
spread_pins $odu_pins east [expr {[lindex $core 3] - $edge_margin}] [lindex $top_region 1]

# Configuration channel on the north edge, above the top region
set cfg_pins [concat cfg_in_valid cfg_in_ready cfg_in_last [bits cfg_in_data 0 16] \
    cfg_out_valid cfg_out_ready cfg_out_last [bits cfg_out_data 0 16]]
spread_pins $cfg_pins north [expr {$east_x + $edge_margin}] [expr {[lindex $core 2] - $edge_margin}]

# Clock, reset and scan enable over the channel between columns 1 and 2
set trunk_x [expr {([lindex $slice_box(u_slice1) 2] + [lindex $slice_box(u_slice2) 0]) / 2.0}]
spread_pins {rst_n clk scan_en} north [expr {$trunk_x - 1.5}] [expr {$trunk_x + 1.5}]

# Scan ports
# The north edge takes top chain 0 and the chains of the north row, west of
# the clock pins. The south edge takes top chain 1 under the west strip, the
# chains of each south-row slice under it, and top chains 2 and 3 in the
# channel west of the keep-out.
proc chain_pins {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set north_groups [list [chain_pins 0]]
foreach k {0 1 2 3} {
    lappend north_groups [chain_pins [list [expr {4 + 4 * $k}] [expr {5 + 4 * $k}] [expr {6 + 4 * $k}] [expr {7 + 4 * $k}]]]
}
set span [expr {($trunk_x - $slice_channel - [lindex $core 0]) / [llength $north_groups]}]
set from [lindex $core 0]
foreach group $north_groups {
    spread_pins $group north [expr {$from + 0.25 * $span}] [expr {$from + 0.75 * $span}]
    set from [expr {$from + $span}]
}
spread_pins [chain_pins 1] south [lindex $west_strip 0] [lindex $west_strip 2]
foreach name $south_row k {4 5 6 7} {
    set centre [expr {([lindex $slice_box($name) 0] + [lindex $slice_box($name) 2]) / 2.0}]
    set chains [list [expr {4 + 4 * $k}] [expr {5 + 4 * $k}] [expr {6 + 4 * $k}] [expr {7 + 4 * $k}]]
    spread_pins [chain_pins $chains] south [expr {$centre - 4.0}] [expr {$centre + 4.0}]
}
spread_pins [chain_pins {2 3}] south [lindex $slice_box(u_slice7) 2] $east_x

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Scan flops
# Every flop of the top becomes its scan twin, with its enable on scan_en.
# The scan inputs are stitched by location after the first placement.
set swapped [scan_swap scan_en]
global_connect

# Results
stage_save $stage_dir $design
set report [open $stage_dir/floorplan.txt w]
puts $report [format "die %.3f %.3f" $die_w $die_h]
puts $report [format "core %.3f %.3f %.3f %.3f" {*}$core]
puts $report [format "slice_size %.3f %.3f" $slice_w $slice_h]
foreach name [concat $north_row $south_row] {
    set inst [$block findInst $name]
    puts $report [format "%s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] {*}$slice_box($name)]
}
puts $report [format "keepout %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "keepout_share %.4f" [expr {$keepout_w * $keepout_h / ($die_w * $die_h)}]]
puts $report [format "west_strip %.3f %.3f %.3f %.3f" {*}$west_strip]
puts $report [format "top_region %.3f %.3f %.3f %.3f" {*}$top_region]
foreach {west east} {u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3 u_slice4 u_slice5 u_slice5 u_slice6 u_slice6 u_slice7} {
    puts $report [format "channel %s %s %.3f" $west $east [expr {[lindex $slice_box($east) 0] - [lindex $slice_box($west) 2]}]]
}
puts $report [format "channel middle %.3f" [expr {[lindex $slice_box(u_slice0) 1] - [lindex $slice_box(u_slice4) 3]}]]
puts $report [format "channel keepout %.3f" [expr {$east_x - [lindex $slice_box(u_slice7) 2]}]]
puts $report "scan_flops $swapped"
close $report
