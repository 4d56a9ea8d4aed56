# Sizing down where setup slack is plentiful
#
# A cell whose every pin is timed and has more than SETUP_FLOOR of setup slack
# takes the smallest drive of its own function and Vt that keeps setup
# above KEEP, hold above HOLD_FLOOR and its output slew under
# SLEW_LIMIT. Clock cells, flops, clock gates, spares and cells under
# dont_touch keep their size. Returns {cells area_saved}.

# Worst slack over the pins of a cell, or minus infinity where a pin is on
# no timed path, such as the scan enable held by case analysis, so that such
# cells keep their size.
proc size_down_pin_slack {inst property} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) >= 1e20} {
            return -1e30
        }
        set worst [expr {min($worst, $value)}]
    }
    return $worst
}

proc size_down_cells {setup_floor keep hold_floor slew_limit} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Smaller masters of each function and Vt, smallest first
    set family {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^([A-Z0-9]+)x([0-9]+f?)_(ASAP7_75t_(L|SL))$} [$master getName] -> base drive vt]} {
                dict lappend family $base/$vt $master
            }
        }
    }
    dict for {key masters} $family {
        set sorted [lsort -command {apply {{a b} {
            expr {[$a getWidth] - [$b getWidth]}
        }}} $masters]
        dict set family $key $sorted
    }

    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Z0-9]+)x([0-9]+f?)_(ASAP7_75t_(L|SL))$} [$master getName] -> base drive vt]} {
            continue
        }
        if {$base in {SDFH DFFHQN ICG TIEHI TIELO} || [$inst isDoNotTouch]
                || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            continue
        }
        set smaller [lsearch -all -inline -not [lmap other [dict get $family $base/$vt] {
            expr {[$other getWidth] < [$master getWidth] ? $other : ""}
        }] {}]
        if {[llength $smaller] == 0} {
            continue
        }
        if {[size_down_pin_slack $inst slack_max] > $setup_floor} {
            lappend candidates [list $inst $smaller]
        }
    }

    set count 0
    set saved 0
    foreach item $candidates {
        lassign $item inst smaller
        set original [$inst getMaster]
        foreach other $smaller {
            $inst swapMaster $other
            set ok [expr {[size_down_pin_slack $inst slack_max] > $keep
                && [size_down_pin_slack $inst slack_min] > $hold_floor}]
            if {$ok} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                        if {[get_property $pin slew_max] > $slew_limit} {
                            set ok 0
                        }
                    }
                }
            }
            if {$ok} {
                incr count
                set saved [expr {$saved + [$original getWidth] - [$other getWidth]}]
                break
            }
            $inst swapMaster $original
        }
    }
    set height [[lindex [dict values $family] 0 0] getHeight]
    return [list $count [expr {double($saved) * $height / $dbu / $dbu}]]
}
