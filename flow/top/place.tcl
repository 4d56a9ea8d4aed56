# Placement of the top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/place
file mkdir $stage_dir

# Libraries and design
kit_read_corners {ss ff}
foreach corner {ss ff} {
    read_liberty -corner $corner $slice_lib($corner)
}
stage_load $out/floorplan $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc(func)
kit_wire_rc $clock_wire_layer
kit_dont_use
set_routing_layers -signal $routing_layers(signal) -clock $routing_layers(clock)

# Regions
# The keep-out is the floorplan's hard blockage. The west strip runs from the
# core edge to the west slices, and the top region fills the east column
# north of the keep-out.
proc cells_matching {patterns} {
    set cells {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    if {[llength $cells] == 0} {
        error "no cell matches $patterns"
    }
    return $cells
}

set region_of {}
foreach inst [cells_matching $west_strip_cells] {
    dict set region_of [$inst getName] west_strip
}
foreach inst [cells_matching $top_region_cells] {
    dict set region_of [$inst getName] top_region
}

# Synthesis names registers after the RTL but not the gates between them. A
# gate joins the region of the cells that it drives, when these have exactly
# one region, and else of the cells that drive it, until no gate changes.
# A gate that mixes regions, such as one of the port readies' common terms,
# stays free.
proc neighbour_regions {inst outputs} {
    set name [$inst getName]
    set seen {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $outputs} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne $name && [dict exists $::region_of $other_name]} {
                dict set seen [dict get $::region_of $other_name] 1
            }
        }
    }
    return [dict keys $seen]
}

set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $region_of [$inst getName]] && ![$master isBlock]
        && [$master getType] eq "CORE" && ![string match TIE* [$master getName]]} {
        lappend gates $inst
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $gates {
        if {[dict exists $region_of [$inst getName]]} {
            continue
        }
        set regions [neighbour_regions $inst 1]
        if {[llength $regions] == 0} {
            set regions [neighbour_regions $inst 0]
        }
        if {[llength $regions] == 1} {
            dict set region_of [$inst getName] [lindex $regions 0]
            set changed 1
        }
    }
}

proc fence {name box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    set count 0
    dict for {inst_name member} $::region_of {
        if {$member eq $name} {
            $region addInst [$::block findInst $inst_name]
            incr count
        }
    }
    puts [format "region %s: %d cells in %.1f x %.1f um" $name $count [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [box_um [$blockage getBBox]]
    }
}
set core [box_um [$block getCoreArea]]
set slice0 [box_um [[$block findInst u_slice0] getBBox]]
fence west_strip [list [lindex $core 0] [lindex $core 1] [lindex $slice0 0] [lindex $core 3]]
fence top_region [list [lindex $keepout 0] [expr {[lindex $keepout 3] + $top_region_halo}] \
    [lindex $core 2] [lindex $core 3]]

# The legalizer keeps every cell outside a region that it is not a member
# of. Buffers and ties that repair puts in a region, or at the slice pins on
# its edge, therefore join that region first.
proc capture_free_cells {margin} {
    set reach [expr {round($margin * $::dbu)}]
    set captured 0
    foreach inst [$::block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [scan_centre $inst] x y
        foreach region [$::block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
                    && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                    $region addInst $inst
                    incr captured
                    break
                }
            }
            if {[$inst getRegion] ne "NULL"} {
                break
            }
        }
    }
    puts "regions: $captured free cells joined"
}

# First placement and scan chains
global_placement -density $place_density -overflow $place_overflow
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timing-driven placement and repair
# Setup is repaired here already, with ideal clocks, so that the long bus
# and reset wires are buffered as they will be and their slack at placement
# means something.
global_placement -timing_driven -incremental -density $place_density -overflow $place_overflow

# Spare islands
# Placed on the globally placed cells and legalized with them, inside the
# regions of the cells that they serve, and fixed from then on.
# A build may give the region's points as fractions of the top region.
if {[info exists spare(region_points)]} {
    lassign $keepout region_x1 - - keepout_top
    set region_y1 [expr {$keepout_top + $top_region_halo}]
    lassign [lrange $core 2 3] region_x2 region_y2
    set spare(points) [lmap point $spare(region_points) {
        lassign $point u v
        list [expr {$region_x1 + $u * ($region_x2 - $region_x1)}] [expr {$region_y1 + $v * ($region_y2 - $region_y1)}]
    }]
}
set spare_centres $spare(points)
foreach {patterns parts} $spare(groups) {
    lappend spare_centres {*}[spare_group_centres $patterns $parts]
}
set spare_islands [spare_create $spare_centres $spare(vt) clk $stage_dir/spare_plan.csv]

estimate_parasitics -placement
repair_design
repair_timing -setup
capture_free_cells $region_capture
detailed_placement
spare_fix
check_placement

# Timing
# Setup at SS and hold at FF in the functional mode, with the slices timed by
# their abstract.
estimate_parasitics -placement
stage_clear_figures $stage_dir
stage_figure $stage_dir spare_islands $spare_islands
stage_report_area $stage_dir

# Density of each region: the area of its member cells over its own
foreach region [$block getRegions] {
    set region_area 0.0
    foreach box [$region getBoundaries] {
        set region_area [expr {$region_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    }
    set member_area 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    stage_figure $stage_dir [$region getName]_density_pct [format %.1f [expr {100.0 * $member_area / $region_area}]]
}
stage_report_timing $stage_dir func ss
stage_report_timing $stage_dir func ff

# Bus paths, ending at the slice pins of the abstract
array set abstract_endpoints {}
report_bus_paths $stage_dir/func_bus_paths abstract_endpoints

# Results
stage_save $stage_dir $design
estimate_parasitics -placement -spef_file $stage_dir/$design.spef

# Global route
# A trial of the placed top for its overflow and for timing on routed wire
# lengths, since east-west wires detour through the channels. It is not
# saved, and the clock tree stage routes afresh.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
stage_report_timing $stage_dir routed ss
stage_report_timing $stage_dir routed ff
