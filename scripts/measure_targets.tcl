# Targets that sign-off does not measure, on a layout's DEF, in openroad

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/flow/common/kit.tcl
set platform $::kit_platform
set def $::env(CHECK_DEF)
if {![file exists $def]} {
    error "no layout at $def"
}

# A session with MEASURE_CORNER set times that corner alone and writes its
# clock figures for the session that started it.
set corner [env_or MEASURE_CORNER ""]

# Views
# The RVT and SRAM cell LEFs are read too, so that a layout holding such
# cells is counted rather than refused.
if {$corner ne ""} {
    foreach file [kit_liberty_files $corner] {
        read_liberty $file
    }
}
kit_read_lefs
foreach flavour {R SRAM} {
    set lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    if {[lsearch [env_or CELL_LEFS {}] *[file tail $lef]] < 0} {
        read_lef $lef
    }
}
# The slice abstract, at the top
foreach lef [env_or CHECK_LEFS {}] {
    read_lef $lef
}

# The level and the build are read from the DEF's text, because at the top
# the slice's Liberty must be read before the DEF. A suffix of the design's
# name names the build (ssm_slice_s64 is the slice of VARIANT=s64).
set design [exec awk {$1 == "DESIGN" { print $2; exit }} $def]
if {![regexp {^(ssm_slice|icefall_ssm)(?:_([a-z0-9]+))?$} $design -> base variant]} {
    error "$def holds $design, neither a slice nor a top of any build"
}
set level [dict get {ssm_slice slice icefall_ssm top} $base]
set suffix [expr {$variant eq "" ? "" : "_$variant"}]

# The flow's settings of that build, read in an interpreter of their own
set reader [interp create]
$reader eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
$reader eval [list set ::env(VARIANT) $variant]
$reader eval [list set ::env(SLICE) ssm_slice$suffix]
$reader eval [list set ::env(TOP) icefall_ssm$suffix]
$reader eval [list source [env_or CHECK_SETTINGS $root/flow/$level/settings.tcl]]
proc setting {name} {
    if {[$::reader eval [list info exists $name]]} {
        return [$::reader eval [list set $name]]
    }
    return ""
}

if {$corner ne "" && $level eq "top"} {
    read_liberty [setting slice_lib($corner)]
}

# Other runs may rewrite the stage meanwhile, so the time of the DEF is kept
# from before it is read, and every session's time must agree.
set def_time [file mtime $def]
read_def $def
if {[file mtime $def] != $def_time} {
    error "$def changed while it was read"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc iso_time {seconds} {
    return [clock format $seconds -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Kinds of instance
# Fill and decap cells are spacers in the kit's LEF. Taps hold no
# transistors, so they count for area but not for the Vt mix.
proc instance_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[$master getName] in $::kit_macros ? "memory" : "block"}]
    }
    switch -- [$master getType] {
        CORE_SPACER { return spacer }
        CORE_WELLTAP - ENDCAP { return tap }
    }
    return cell
}

# Clock figures of one corner
# Port registers are found by the timer: the endpoints that the inputs fan
# out to and the start points that the outputs fan in from, through the arcs
# that the mode leaves enabled. Memories count among them. Clock gates and
# hardened blocks do not, because the gates are part of the tree and a
# block's registers are measured on its own layout. An arrival is that of
# the rising edge, midway between early and late, as the port budgets take
# it.
proc corner_session {} {
    set ::clock_tree_built 1
    source [setting sdc(func)]
    set_propagated_clock [all_clocks]

    # Parasitics of the stage, from its folder or one below it, and the
    # corner's own file where there is one
    set files [lsort [glob -nocomplain [file dirname $::def]/*.spef [file dirname $::def]/*/*.spef]]
    set own [lsearch -all -inline -regexp $files "(^|\[/_\])$::corner\\.spef\$"]
    set plain [lsearch -all -inline -not -regexp $files {(^|[/_])(ss|tt|ff)\.spef$}]
    set spef [lindex [concat $own $plain $files] 0]
    set unannotated {}
    if {$spef ne ""} {
        read_spef $spef
        set source $spef
        with_output_to_variable text {
            report_parasitic_annotation -report_unannotated
        }
        foreach line [split $text \n] {
            if {[regexp {^ (\S+)$} $line -> name]} {
                lappend unannotated $name
            }
        }
    } else {
        kit_wire_rc [lindex [concat [setting clock_wire_layer] [setting cts(wire_layer)] M5] 0]
        estimate_parasitics -placement
        set source estimate
    }

    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] in $::kit_macros} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        dict set registers [get_full_name $cell] $pin
    }

    set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled]
    set starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
    set ports {}
    set memories 0
    foreach pin [concat $ends $starts] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict set ports $name [dict get $registers $name]
        } elseif {[get_property $cell ref_name] in $::kit_macros && ![dict exists $ports $name]} {
            dict set ports $name [lmap clock [get_pins -of_objects $cell -filter "direction == input"] {
                expr {[sta::is_clock $clock] ? $clock : [continue]}
            }]
            incr memories
        }
    }

    # A clock net that the parasitics miss would make every arrival below it
    # wrong, so those are counted apart.
    set clock_drivers 0
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [sta::is_clock $pin]} {
            incr clock_drivers
        }
    }

    set figures [list def_time_$::corner [iso_time $::def_time] parasitics_$::corner $source \
        unannotated_drivers_$::corner [llength $unannotated] unannotated_clock_drivers_$::corner $clock_drivers \
        registers_$::corner [dict size $registers]]
    if {$::level eq "top"} {
        lappend figures slice_liberty_$::corner [setting slice_lib($::corner)]
    }
    set total 0.0
    foreach pin [dict values $registers] {
        set total [expr {$total + [rise_arrival $pin]}]
    }
    lappend figures clock_insertion_${::corner}_ps [format %.1f [expr {$total / max([dict size $registers], 1)}]]

    set arrivals {}
    foreach pins [dict values $ports] {
        foreach pin $pins {
            lappend arrivals [list [rise_arrival $pin] [get_full_name $pin]]
        }
    }
    lappend figures port_registers_$::corner [expr {[dict size $ports] - $memories}] port_memories_$::corner $memories
    if {[llength $arrivals]} {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap item $arrivals {
            list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
        }]] 0]
        set sorted [lsort -real -index 0 $arrivals]
        lappend figures port_clock_mean_${::corner}_ps [format %.1f $mean] \
            port_clock_earliest_${::corner}_ps [format %.1f [lindex $sorted 0 0]] \
            port_clock_latest_${::corner}_ps [format %.1f [lindex $sorted end 0]] \
            port_clock_spread_${::corner}_ps [format %.1f [lindex $worst 0]] \
            port_clock_spread_${::corner}_pin [lindex $worst 1]
    }

    set file [open $::env(MEASURE_CORNER_OUT) w]
    foreach {name value} $figures {
        puts $file "$name $value"
    }
    close $file

    # Every port register's arrival, for whoever mends the tree
    set file [open [file rootname $::env(MEASURE_CORNER_OUT)]_ports.txt w]
    foreach item [lsort -real -index 0 $arrivals] {
        puts $file [format "%.1f %s" {*}$item]
    }
    close $file
}

proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

if {$corner ne ""} {
    corner_session
    exit 0
}

# Figures and verdicts
set figures {}
set verdicts {}
proc figure {name value} {
    lappend ::figures $name $value
}
proc verdict {checked state detail} {
    lappend ::verdicts $checked $state $detail
}

# Run
set commit unknown
catch {
    set commit [exec git -C $root rev-parse --short HEAD]
    if {[exec git -C $root status --porcelain --untracked-files=no] ne ""} {
        append commit +changes
    }
}
figure design $design
figure stage [file tail [file dirname $def]]
figure def $def
figure def_time [iso_time $def_time]
figure commit $commit
figure measured [iso_time [clock seconds]]

# Slice utilization
# Cells, taps and macros over the core, with no fill or decap cells
if {$level eq "slice"} {
    set target(utilization_pct) 52.0
    array set area {cell 0.0 tap 0.0 memory 0.0 block 0.0 spacer 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [instance_kind $inst]
        set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($area(cell) + $area(tap) + $area(memory)) / $core_area}]
    figure cell_area_um2 [format %.1f $area(cell)]
    figure tap_area_um2 [format %.1f $area(tap)]
    figure macro_area_um2 [format %.1f $area(memory)]
    figure core_area_um2 [format %.1f $core_area]
    figure utilization_pct [format %.2f $utilization]
    verdict utilization [expr {$utilization <= $target(utilization_pct) ? "PASS" : "FAIL"}] \
        [format "%.2f%% of at most %.1f%%" $utilization $target(utilization_pct)]
}

# Channels between slices and the keep-out
# A channel is the gap between two slices that face each other in a row or
# across the middle channel.
if {$level eq "top"} {
    set target(channel_um) 12.0
    set target(keepout_pct) 10.0
    set target(keepout_tolerance_pct) 0.5
    set slices {}
    foreach inst [$block getInsts] {
        if {[instance_kind $inst] eq "block"} {
            lappend slices [$inst getBBox]
        }
    }
    set gaps {}
    foreach box $slices {
        set east ""
        set north ""
        foreach other $slices {
            if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] && [$other xMin] >= [$box xMin] && $other ne $box} {
                set gap [expr {[$other xMin] - [$box xMax]}]
                if {$east eq "" || $gap < $east} {
                    set east $gap
                }
            }
            if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMin] >= [$box yMin] && $other ne $box} {
                set gap [expr {[$other yMin] - [$box yMax]}]
                if {$north eq "" || $gap < $north} {
                    set north $gap
                }
            }
        }
        foreach gap [list $east $north] {
            if {$gap ne ""} {
                lappend gaps [um $gap]
            }
        }
    }
    figure slices [llength $slices]
    figure channels [llength $gaps]
    if {[llength $gaps]} {
        set narrowest [tcl::mathfunc::min {*}$gaps]
        set widest [tcl::mathfunc::max {*}$gaps]
        figure channel_min_um [format %.3f $narrowest]
        figure channel_max_um [format %.3f $widest]
        verdict channels [expr {$narrowest > 0 && $widest <= $target(channel_um) ? "PASS" : "FAIL"}] \
            [format "%d channels between %d slices, %.3f to %.3f um, open and at most %.1f" \
                [llength $gaps] [llength $slices] $narrowest $widest $target(channel_um)]
    } else {
        verdict channels FAIL "no two slices face each other ([llength $slices] slices)"
    }

    # The keep-out is the hard placement blockage at the south-east corner.
    # Its share of about 10% is taken as 9.5 to 10.5% of the die.
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        verdict keepout FAIL "no placement blockage at the south-east corner"
    } else {
        set width [um [expr {[$keepout xMax] - [$keepout xMin]}]]
        set height [um [expr {[$keepout yMax] - [$keepout yMin]}]]
        set share [expr {100.0 * $width * $height / ([um [$die dx]] * [um [$die dy]])}]
        figure keepout_um [format %.3fx%.3f $width $height]
        figure keepout_share_pct [format %.2f $share]
        verdict keepout [expr {abs($share - $target(keepout_pct)) <= $target(keepout_tolerance_pct) ? "PASS" : "FAIL"}] \
            [format "%.2f%% of the die, %.1f%% wanted within %.1f" $share $target(keepout_pct) $target(keepout_tolerance_pct)]
    }
}

# Vt mix
# Every standard cell but fill, decap and taps, by the suffix of its name
set target(slvt_pct) 35.0
array set vt {L 0 SL 0 R 0 SRAM 0 other 0}
foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "cell"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [[$inst getMaster] getName] -> flavour]} {
        incr vt($flavour)
    } else {
        incr vt(other)
    }
}
set cells [expr {$vt(L) + $vt(SL) + $vt(R) + $vt(SRAM) + $vt(other)}]
set slvt_share [expr {100.0 * $vt(SL) / max($cells, 1)}]
figure vt_lvt_cells $vt(L)
figure vt_slvt_cells $vt(SL)
figure vt_rvt_cells $vt(R)
figure vt_sram_cells $vt(SRAM)
figure vt_other_cells $vt(other)
figure slvt_share_pct [format %.2f $slvt_share]
verdict vt_mix [expr {$cells > 0 && $slvt_share <= $target(slvt_pct) ? "PASS" : "FAIL"}] \
    [format "SLVT %d of %d cells, %.2f%% of at most %.1f%%" $vt(SL) $cells $slvt_share $target(slvt_pct)]

# Clock tree
# A tree exists once buffers or inverters stand between the clock port and
# the registers, not counting one port buffer.
set buffers 0
set clock_port [$block findBTerm clk]
set queue [expr {$clock_port eq "NULL" ? {} : [list [$clock_port getNet]]}]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            if {![string match ICG* $master]} {
                incr buffers
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
figure clock_buffers $buffers

# Port-register skew, one session a corner
set target(port_skew_ps) 30.0
set corners [env_or MEASURE_CORNERS {ss tt ff}]
set out [env_or MEASURE_OUT [file dirname $def]/targets.txt]
if {$buffers < 2} {
    foreach corner $corners {
        verdict port_skew_$corner "NOT MEASURED" "no clock tree in this layout ($buffers clock buffers)"
    }
}
if {$buffers >= 2} {
    set threads [env_or MEASURE_THREADS 2]
    foreach corner $corners {
        set log [file rootname $out]_$corner.log
        set result [file rootname $out]_$corner.txt
        file delete $result
        set ::env(MEASURE_CORNER) $corner
        set ::env(MEASURE_CORNER_OUT) $result
        set failed [catch {
            exec [info nameofexecutable] -threads $threads -no_init -no_splash -exit [info script] >& $log
        } message]
        unset ::env(MEASURE_CORNER) ::env(MEASURE_CORNER_OUT)
        if {$failed || ![file exists $result]} {
            verdict port_skew_$corner FAIL "the $corner session failed, see $log"
            continue
        }
        set handle [open $result]
        set clock [dict create]
        while {[gets $handle line] >= 0} {
            lassign [split $line " "] name value
            dict set clock $name $value
            figure $name $value
        }
        close $handle
        if {[dict get $clock def_time_$corner] ne [iso_time $def_time]} {
            verdict port_skew_$corner FAIL "the $corner session read the DEF of [dict get $clock def_time_$corner]"
            continue
        }
        if {![dict exists $clock port_clock_spread_${corner}_ps]} {
            verdict port_skew_$corner FAIL "no port register has a clock arrival at $corner"
            continue
        }
        if {[dict get $clock unannotated_clock_drivers_$corner] > 0} {
            verdict port_skew_$corner FAIL "[dict get $clock unannotated_clock_drivers_$corner] clock nets lack parasitics in [dict get $clock parasitics_$corner]"
            continue
        }
        set spread [dict get $clock port_clock_spread_${corner}_ps]
        verdict port_skew_$corner [expr {$spread <= $target(port_skew_ps) ? "PASS" : "FAIL"}] \
            [format "%s registers and %s memories on port paths within %.1f ps of their mean %s ps, at most %.1f (%s), insertion %s ps" \
                [dict get $clock port_registers_$corner] [dict get $clock port_memories_$corner] $spread \
                [dict get $clock port_clock_mean_${corner}_ps] $target(port_skew_ps) \
                [dict get $clock port_clock_spread_${corner}_pin] [dict get $clock clock_insertion_${corner}_ps]]
    }
}

# Record
set failures 0
foreach {checked state detail} $verdicts {
    figure verdict_$checked [string map {" " _} $state]
    if {$state eq "FAIL"} {
        incr failures
    }
}
figure targets_failed $failures
file mkdir [file dirname $out]
set handle [open $out w]
foreach {name value} $figures {
    puts $handle "$name $value"
    puts "$name $value"
}
close $handle
foreach {checked state detail} $verdicts {
    puts "$state $checked: $detail"
}
puts "measure_targets: $design [file tail [file dirname $def]], $failures targets failed, figures in $out"
exit [expr {$failures ? 1 : 0}]
