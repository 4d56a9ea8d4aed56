# Power grid of the top, sourced by the floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps are laid in runs. A run covers a stretch of the core with pairs at
# one pitch, the power strap a quarter pitch in and the ground strap three
# quarters in.
set core_box [box_um [$block getCoreArea]]

proc add_strap_run {layer from to pitch} {
    set width [dict get $::strap($layer) width]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set start [lindex $::core_box 0]
    } else {
        set start [lindex $::core_box 1]
    }
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
        -offset [expr {$from - $start + $pitch / 4.0}] \
        -number_of_straps [expr {int(($to - $from) / $pitch + 1e-6)}]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
    dict with strap($layer) {
        add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
    }
}

# The M7 straps over each column of slices come in close pairs, repeated at
# the M7 pitch from a pair centred on the slices' supply pins. The drop
# analysis draws a slice's current from the middle of every M6 pin, so a
# strap of each net must cross the pins there and not up to half a pitch
# away on the thin M6. A column's run reaches to the middle of the channels
# beside it, the first one to the west edge of the core.
dict with strap(M7) {
    set pair_half [expr {($width + $pair_gap) / 2.0}]
    set low [lindex $core_box 0]
    foreach name $north_row {
        set right [lindex $slice_box($name) 2]
        lassign [box_um [[[$block findInst $name] findITerm VDD] getBBox]] pin_left pin_bottom pin_right
        set centre [expr {($pin_left + $pin_right) / 2.0}]
        set high [expr {$right + $slice_channel / 2.0}]
        set below [expr {int(($centre - $pair_half - $low - $run_margin) / $pitch)}]
        set above [expr {int(($high - $run_margin - $centre - $pair_half) / $pitch)}]
        set first [expr {$centre - $pair_half - $below * $pitch}]
        add_pdn_stripe -grid top -layer M7 -width $width -pitch $pitch -spacing $pair_gap \
            -offset [expr {$first - [lindex $core_box 0]}] -number_of_straps [expr {$below + $above + 1}]
        set low $high
    }
}
add_strap_run M7 $low [lindex $core_box 2] [dict get $strap(M7) pitch]

# M8 and M9 spread the current from the bumps across the whole core, close
# to the densest pitch that the wide-metal spacing rule allows at their width,
# so the band beside the keep-out needs no pitch of its own.
add_strap_run M8 [lindex $core_box 1] [lindex $core_box 3] [dict get $strap(M8) pitch]
add_strap_run M9 [lindex $core_box 0] [lindex $core_box 2] [dict get $strap(M9) pitch]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch(M6-M7)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch(M8-M9)

# Slices
# The top's M7 straps cross each slice and drop onto its M6 supply pins.
define_pdn_grid -macro -name slices -cells $slice_design -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6-M7)

pdngen

# Feed points
# Bumps of each rail stand on a square grid of the feed pitch, the ground
# grid half a pitch east of the power grid, and none touches the keep-out.
# A bump feeds every M9 strap of its net that runs under its pad, along the
# whole pad. A single point at the pad's centre would crowd the current of
# the bump into one strap width of the thin M9 and overstate the drop.
set pad_half [expr {$bump_pad / 2.0}]
set point_step [dict get $strap(M9) width]
set points_per_strap [expr {int($bump_pad / $point_step + 1e-6)}]
set feed [open $stage_dir/feed_points.toml w]
puts $feed "\[power\]"
foreach net {VDD VSS} shift {0.25 0.75} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [box_um $box]
            }
        }
    }
    set points {}
    set bumps 0
    for {set x [expr {$shift * $feed_pitch}]} {$x < $die_w} {set x [expr {$x + $feed_pitch}]} {
        for {set y [expr {0.5 * $feed_pitch}]} {$y < $die_h} {set y [expr {$y + $feed_pitch}]} {
            if {$x + $pad_half > $east_x && $y - $pad_half < $keepout_h} {
                continue
            }
            set fed 0
            foreach box $straps {
                lassign $box x1 y1 x2 y2
                set centre [expr {($x1 + $x2) / 2.0}]
                if {abs($centre - $x) > $pad_half} {
                    continue
                }
                for {set step 0} {$step < $points_per_strap} {incr step} {
                    set point_y [expr {$y - $pad_half + ($step + 0.5) * $point_step}]
                    if {$point_y >= $y1 && $point_y <= $y2} {
                        lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                        set fed 1
                    }
                }
            }
            incr bumps $fed
        }
    }
    puts $feed "sources.$net = \[[join $points {, }]\]"
    puts "feed points: $net $bumps bumps, [llength $points] points"
}
close $feed
