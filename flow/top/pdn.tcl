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
add_strap_run M7 [lindex $core_box 0] [lindex $core_box 2] [dict get $strap(M7) pitch]

# M8 and M9 run at half pitch over a band beside the keep-out: M9 west of it
# (the east ends of slices 3 and 7) and M8 north of it.
set pitch [dict get $strap(M9) pitch]
set band_x [expr {$east_x - $dense_band}]
add_strap_run M9 [lindex $core_box 0] $band_x $pitch
add_strap_run M9 $band_x $east_x [expr {$pitch / 2.0}]
add_strap_run M9 $east_x [lindex $core_box 2] $pitch
set pitch [dict get $strap(M8) pitch]
set band_y [expr {$keepout_h + $dense_band}]
add_strap_run M8 [lindex $core_box 1] $keepout_h $pitch
add_strap_run M8 $keepout_h $band_y [expr {$pitch / 2.0}]
add_strap_run M8 $band_y [lindex $core_box 3] $pitch

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch(M6-M7)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch(M8-M9)

# Slices
# The top's M7 straps cross each slice and drop onto its M6 supply pins.
define_pdn_grid -macro -name slices -cells ssm_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6-M7)

pdngen

# Feed points
# Bumps of each rail stand on a square grid of the feed pitch, the ground
# grid half a pitch east of the power grid, and none touches the keep-out.
# Each bump feeds the M9 straps of its net that run under its pad, at the
# pad's centre.
set pad_half [expr {$bump_pad / 2.0}]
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
    for {set x [expr {$shift * $feed_pitch}]} {$x < $die_w} {set x [expr {$x + $feed_pitch}]} {
        for {set y [expr {0.5 * $feed_pitch}]} {$y < $die_h} {set y [expr {$y + $feed_pitch}]} {
            if {$x + $pad_half > $east_x && $y - $pad_half < $keepout_h} {
                continue
            }
            foreach box $straps {
                lassign $box x1 y1 x2 y2
                set centre [expr {($x1 + $x2) / 2.0}]
                if {abs($centre - $x) <= $pad_half && $y >= $y1 && $y <= $y2} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $y]
                }
            }
        }
    }
    puts $feed "sources.$net = \[[join $points {, }]\]"
    puts "feed points: $net [llength $points]"
}
close $feed
