# Floorplan and scan targets of a layout's DEF, in openroad

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def $::env(CHECK_DEF)

read_lef [env_or TECH_LEF $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [env_or CELL_LEFS [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef]] {
    read_lef $lef
}
set macro_names [env_or MACROS {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}]
foreach lef [env_or MACRO_LEFS [lmap name $macro_names { string cat $platform/lef/$name.lef }]] {
    read_lef $lef
}
# The slice abstract, at the top
foreach lef [env_or CHECK_LEFS {}] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

proc layer_number {name} {
    if {[regexp {^M(\d+)$} $name -> number]} {
        return $number
    }
    return 0
}

# Targets of the specification
set target(utilization_pct) 52.0
set target(chains) 4
set target(chain_length) 2000
set target(slice_top_layer) 6
set target(top_signal_layer) 7
set target(channel_um) 12.0
set target(keepout_share) 0.10
set target(keepout_tolerance) 0.005
set target(min_pin_channel_um) 4.0

# Level and build
# The design's name gives both: ssm_slice and icefall_ssm are the default
# build, and a suffix names another (ssm_slice_s64 is the slice of VARIANT=s64).
if {![regexp {^(ssm_slice|icefall_ssm)(?:_([a-z0-9]+))?$} $design -> base variant]} {
    puts "FAIL design: $design is neither a slice nor a top of any build"
    puts "check_floorplan: $design, 1 rules failed"
    exit 1
}
set level [dict get {ssm_slice slice icefall_ssm top} $base]
set slice_design ssm_slice[expr {$variant eq "" ? "" : "_$variant"}]

# The flow's settings of that build, read in an interpreter of their own
set settings [env_or CHECK_SETTINGS $root/flow/$level/settings.tcl]
set reader [interp create]
$reader eval [list set ::env(FLOW_HOME) [env_or FLOW_HOME /opt/orfs/flow]]
$reader eval [list set ::env(VARIANT) $variant]
if {[catch {$reader eval [list source $settings]} message]} {
    verdict settings 0 "$settings does not read: $message"
}
proc setting {name} {
    if {[$::reader eval [list info exists $name]]} {
        return [$::reader eval [list set $name]]
    }
    return ""
}

# Supply and signal layers
# Signal layers come from the routed nets and the pins, supply layers from
# the special nets, so an unrouted layout is judged on its grid and pins.
proc def_layers {file} {
    set in ""
    set signal {}
    set supply {}
    set handle [open $file]
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS|PINS) } $line -> section]} {
            set in $section
            continue
        } elseif {[regexp {^END (SPECIALNETS|NETS|PINS)} $line]} {
            set in ""
        }
        if {$in eq "PINS"} {
            # A pin's statement runs over several lines up to its semicolon.
            append pin " $line"
            if {[string first ";" $line] < 0} {
                continue
            }
            set kind [expr {[regexp {USE (POWER|GROUND)} $pin] ? "supply" : "signal"}]
            foreach {match layer} [regexp -all -inline {LAYER (M\d+)} $pin] {
                dict set $kind $layer 1
            }
            set pin ""
        } elseif {$in ne ""} {
            set kind [expr {$in eq "SPECIALNETS" ? "supply" : "signal"}]
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (M\d+)} $line] {
                dict set $kind $layer 1
            }
        }
    }
    close $handle
    return [list [dict keys $signal] [dict keys $supply]]
}
lassign [def_layers $def] signal_layers supply_layers
set signal_top [tcl::mathfunc::max 0 {*}[lmap layer $signal_layers { layer_number $layer }]]
set supply_top [tcl::mathfunc::max 0 {*}[lmap layer $supply_layers { layer_number $layer }]]

# A spare flop is free while its D is on its island's tie-low and its QN
# is open. The layout alone decides, not the used-spare list, so a spare
# flop that a change connected must be on a chain whatever the list says.
proc spare_free {inst} {
    if {![regexp {^(spare_i\d+)_} [$inst getName] -> tag]} {
        return 0
    }
    set tie [$::block findInst ${tag}_tielo_1]
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$tie eq "NULL" || $data eq "NULL" || $output eq "NULL"} {
        return 0
    }
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL" || [$data getNet] ne $tie_net} {
        return 0
    }
    set net [$output getNet]
    return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
}

# Instances by kind
set macros {}
set blocks {}
set flops {}
set plain_flops {}
set spare_flops {}
set used_spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $slice_design} {
        lappend blocks $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        if {![string match spare_* [$inst getName]]} {
            lappend plain_flops $inst
        } elseif {[spare_free $inst]} {
            lappend spare_flops $inst
        } else {
            lappend used_spares $inst
        }
    }
}

# Pin sides
proc pin_side {bterm} {
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} {
        return none
    }
    set box [$box getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_sides {rules} {
    set wrong {}
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name (no rule)"
            continue
        }
        set side [pin_side $bterm]
        if {$side ni $expected} {
            lappend wrong "$name on $side"
        }
        incr count
    }
    verdict pin_sides [expr {![llength $wrong]}] "$count pins, [llength $wrong] wrong [lrange $wrong 0 5]"
}

# Scan chains
# scan_en on a net, back through buffers and inverters to its port: 0 true,
# 1 inverted, -1 where the net does not carry it
proc enable_polarity {net} {
    set inversions 0
    for {set step 0} {$step < 256} {incr step} {
        if {$net eq "NULL"} {
            return -1
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$inversions % 2}]
            }
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} {
            return -1
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return -1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return -1
        }
        set net [$input getNet]
    }
    return -1
}

# The spare flop's AOI22 multiplexer passes a pin in shift mode when the
# pin's partner carries scan_en and the other pair is held off by the
# inverted scan_en.
proc scan_mux_data {inst pin} {
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
    if {[enable_polarity [[$inst findITerm $partner] getNet]] != 0} {
        return 0
    }
    set others [expr {[string index $pin 0] eq "A" ? {B1 B2} : {A1 A2}}]
    foreach other $others {
        if {[enable_polarity [[$inst findITerm $other] getNet]] == 1} {
            return 1
        }
    }
    return 0
}

# From a net, the scan inputs, block inputs and output ports that it reaches
# through buffers and inverters alone, and the spare flops that it reaches
# at D through their scan multiplexer
proc scan_reach {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net muxed
        if {[dict exists $seen "[$net getName] $muxed"]} {
            continue
        }
        dict set seen "[$net getName] $muxed" 1
        if {!$muxed} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port $bterm]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {!$muxed && [string match scan_in* $pin]} {
                    lappend found [list block $iterm]
                }
            } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                if {!$muxed} {
                    lappend found [list flop $inst]
                }
            } elseif {[string match DFF* [$master getName]] && $pin eq "D"} {
                if {$muxed} {
                    lappend found [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $muxed]
                }
            } elseif {!$muxed && [string match AOI22x* [$master getName]] && [scan_mux_data $inst $pin]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] 1]
                }
            }
        }
    }
    return $found
}

proc trace_chain {port} {
    set net [[$::block findBTerm $port] getNet]
    set length 0
    set members {}
    while {1} {
        if {$net eq "NULL"} {
            return [list $length "breaks after $length flops" $members]
        }
        set reached [scan_reach $net]
        set next [lsearch -all -inline -index 0 $reached flop]
        set into [lsearch -all -inline -index 0 $reached block]
        set ports [lsearch -all -inline -index 0 $reached port]
        if {[llength $next] + [llength $into] > 1} {
            return [list $length "forks after $length flops" $members]
        }
        if {[llength $next] == 1} {
            set inst [lindex $next 0 1]
            lappend members [$inst getName]
            incr length
            if {$length > 100000} {
                return [list $length "loops" $members]
            }
            set net [[$inst findITerm QN] getNet]
            continue
        }
        if {[llength $into] == 1} {
            set iterm [lindex $into 0 1]
            set out [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
            set net [[[$iterm getInst] findITerm $out] getNet]
            continue
        }
        set outs [lmap item $ports { [lindex $item 1] getName }]
        set outs [lsearch -all -inline -glob $outs scan_out*]
        if {[llength $outs] == 1} {
            return [list $length [lindex $outs 0] $members]
        }
        return [list $length "ends after $length flops on no scan output" $members]
    }
}

proc check_chains {ports expected} {
    set lengths {}
    set problems {}
    set covered {}
    foreach port $ports {
        lassign [trace_chain $port] length end members
        set want [string map {scan_in scan_out} $port]
        if {$end ne $want} {
            lappend problems "$port $end"
        }
        lappend lengths $length
        foreach member $members {
            dict incr covered $member
        }
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    set doubled [llength [lsearch -all -inline -not [dict values $covered] 1]]
    set unchained {}
    foreach inst [concat $::flops $::used_spares] {
        if {![dict exists $covered [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
    set missing [llength $unchained]
    set named [expr {$missing ? " ([join [lrange $unchained 0 3] {, }])" : ""}]
    verdict chain_count [expr {[llength $ports] == $expected}] "[llength $ports] chains, $expected wanted"
    verdict chain_length [expr {$longest <= $::target(chain_length)}] \
        "longest $longest flops of at most $::target(chain_length) ([join $lengths {, }])"
    verdict chain_ends [expr {![llength $problems]}] "[llength $problems] chains miss their output [lrange $problems 0 3]"
    verdict chain_cover [expr {$missing == 0 && $doubled == 0 && ![llength $::plain_flops]}] \
        "[llength $::flops] scan flops, [llength $::used_spares] used spare flops, $missing on no chain$named,\
         $doubled on two, [llength $::plain_flops] without scan,\
         [llength $::spare_flops] spare flops left out (off the chains by design, D tied low)"
}

# scan_en must reach every scan enable through buffers and inverters
proc check_scan_enable {} {
    set net [[$::block findBTerm scan_en] getNet]
    set reached 0
    set queue [list $net]
    set seen {}
    set enables 0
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
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [[$inst getFirstOutput] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
    }
    set buffers [expr {[dict size $seen] - 1}]
    verdict scan_enable [expr {$reached == [llength $::flops]}] \
        "$reached of [llength $::flops] scan enables reached over $buffers buffered nets"
}

# Facing pairs that the settings' macro row asks for: a macro or column
# turned MY, a pin channel and one turned R0
proc facing_pairs {row} {
    if {$row eq ""} {
        return ""
    }
    set units {}
    foreach item $row {
        switch [lindex $item 0] {
            channel - back { lappend units [lindex $item 0] }
            column { lappend units [lindex $item 1 2] }
            default { lappend units [lindex $item 2] }
        }
    }
    set pairs 0
    foreach first [lrange $units 0 end-2] middle [lrange $units 1 end-1] last [lrange $units 2 end] {
        if {$first eq "MY" && $middle eq "channel" && $last eq "R0"} {
            incr pairs
        }
    }
    return $pairs
}

# Slice
proc check_slice {} {
    set die $::die
    set core $::core

    # Outline
    set width [um [$die dx]]
    set height [um [$die dy]]
    set wanted_width [setting die_width]
    set wanted_height [setting die_height]
    verdict outline [expr {abs($width - $wanted_width) < 0.001 && abs($height - $wanted_height) < 0.001}] \
        [format "%.3f x %.3f um, settings %s x %s" $width $height $wanted_width $wanted_height]

    # Utilization
    set area(cells) 0.0
    set area(macros) 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set area(macros) [expr {$area(macros) + $size}]
        } else {
            set area(cells) [expr {$area(cells) + $size}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
    set wanted [setting utilization_target]
    verdict utilization [expr {$utilization <= $::target(utilization_pct) && $wanted == $::target(utilization_pct)}] \
        [format "%.2f%% of at most %.1f%% (cells and taps %.1f, macros %.1f, core %.1f um2)" \
            $utilization $::target(utilization_pct) $area(cells) $area(macros) $core_area]

    # Pin sides
    check_sides {
        cli_in_* west sub_in_* west pos_out_* west creq_out_* west crsp_in_* west
        cli_out_* east sub_out_* east pos_in_* east creq_in_* east crsp_out_* east
        clk south rst_n south scan_en south slice_id* south
        scan_in* north scan_out* north
    }
    set clock_x [lindex [pin_centre [$::block findBTerm clk]] 0]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    verdict clock_pin [expr {abs($clock_x - $middle) <= $::dbu}] \
        [format "clk %.3f um from the middle of the inner edge" [um [expr {abs($clock_x - $middle)}]]]

    # Lanes at one height on both edges
    set pairs {cli_in_ cli_out_ sub_in_ sub_out_ pos_out_ pos_in_ creq_out_ creq_in_ crsp_in_ crsp_out_}
    set matched 0
    set off {}
    foreach {west east} $pairs {
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {![string match ${west}* $name]} {
                continue
            }
            set partner [$::block findBTerm [string map [list $west $east] $name]]
            if {$partner eq "NULL"} {
                continue
            }
            incr matched
            if {[lindex [pin_centre $bterm] 1] != [lindex [pin_centre $partner] 1]} {
                lappend off $name
            }
        }
    }
    verdict lane_heights [expr {$matched > 0 && ![llength $off]}] \
        "$matched pin pairs across the slice, [llength $off] at different heights [lrange $off 0 5]"

    # Macros
    # Every macro stands at the outer edge, or in a column below one that
    # does, the settings' stacking gap under it. The channel that a macro's
    # pins face is measured to the next macro beside it at its height.
    set wrong {}
    set placed [lsort -integer -index 0 [lmap inst $::macros { list [[$inst getBBox] xMin] $inst }]]
    set placed [lmap item $placed { lindex $item 1 }]
    set stack_gap [setting macro_stack_gap]
    set stack_limit [expr {(($stack_gap eq "" ? 0.0 : $stack_gap) + 0.1) * $::dbu}]
    set band [lmap inst $placed { expr {[$core yMax] - [[$inst getBBox] yMax] <= 0.1 * $::dbu ? $inst : [continue]} }]
    set outer [llength $band]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $placed {
            set box [$inst getBBox]
            foreach upper [expr {$inst in $band ? {} : $band}] {
                set above [$upper getBBox]
                set gap [expr {[$above yMin] - [$box yMax]}]
                if {[$box xMax] > [$above xMin] && [$above xMax] > [$box xMin] && $gap >= 0 && $gap <= $stack_limit} {
                    lappend band $inst
                    set grown 1
                    break
                }
            }
        }
    }
    set stacked [expr {[llength $band] - $outer}]
    set pairs 0
    foreach inst $placed {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            lappend wrong "[$inst getName] $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        set east ""
        set west ""
        foreach other $placed {
            set side [$other getBBox]
            if {$other eq $inst || [$side yMax] <= [$box yMin] || [$side yMin] >= [$box yMax]} {
                continue
            }
            if {[$side xMin] >= [$box xMax] && ($east eq "" || [$side xMin] < [[$east getBBox] xMin])} {
                set east $other
            } elseif {[$side xMax] <= [$box xMin] && ($west eq "" || [$side xMax] > [[$west getBBox] xMax])} {
                set west $other
            }
        }
        if {$orient eq "MY"} {
            set gap [expr {($east eq "" ? [$core xMax] : [[$east getBBox] xMin]) - [$box xMax]}]
            if {$east ne "" && [$east getOrient] eq "R0"} {
                incr pairs
            }
        } else {
            set gap [expr {[$box xMin] - ($west eq "" ? [$core xMin] : [[$west getBBox] xMax])}]
        }
        if {[um $gap] < $::target(min_pin_channel_um)} {
            lappend wrong [format "%s pins face %.2f um" [$inst getName] [um $gap]]
        }
        foreach other [lrange $placed [expr {[lsearch -exact $placed $inst] + 1}] end] {
            set side [$other getBBox]
            if {[$box xMax] > [$side xMin] && [$side xMax] > [$box xMin] && [$box yMax] > [$side yMin] && [$side yMax] > [$box yMin]} {
                lappend wrong "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    set wanted_pairs [facing_pairs [setting macro_row]]
    set columns [expr {$stacked ? " and $stacked stacked below them" : ""}]
    verdict macro_orientation [expr {![llength $wrong] && [llength $band] == [llength $placed]
                                     && $wanted_pairs ne "" && $pairs >= $wanted_pairs}] \
        "[llength $placed] macros, $outer on the outer edge$columns, $pairs facing pairs, [llength $wrong] faults [lrange $wrong 0 3]"

    # Chains
    set ports [lsort -dictionary [lmap bterm [$::block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    check_chains $ports $::target(chains)
    set chains [setting scan(chains)]
    set longest [setting scan(max_length)]
    verdict chain_settings [expr {$chains == $::target(chains) && $longest <= $::target(chain_length)}] \
        "settings ask for $chains chains of at most $longest"
    check_scan_enable

    # Routing layers
    set routing [setting routing_layers(signal)]
    set clock [setting routing_layers(clock)]
    set set_top [tcl::mathfunc::max [layer_number [lindex [split $routing -] 1]] [layer_number [lindex [split $clock -] 1]]]
    verdict routing_layers [expr {$::signal_top <= $::target(slice_top_layer) && $::supply_top <= $::target(slice_top_layer)
                                   && $set_top <= $::target(slice_top_layer)}] \
        "signal and pins up to M$::signal_top, supply up to M$::supply_top, settings $routing and $clock, at most M$::target(slice_top_layer)"
}

# Top
proc check_top {} {
    set die $::die
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

    # Keep-out: the placement blockage at the south-east corner
    set keepout ""
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        verdict keepout 0 "no placement blockage at the south-east corner"
    } else {
        set share [expr {[um [expr {[$keepout xMax] - [$keepout xMin]}]] * [um [expr {[$keepout yMax] - [$keepout yMin]}]] / $die_area}]
        set intruders {}
        foreach inst [$::block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
                lappend intruders [$inst getName]
            }
        }
        foreach bterm [$::block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
                        lappend intruders "pin [$bterm getName]"
                        break
                    }
                }
            }
        }
        foreach net [$::block getNets] {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape xMax] > [$keepout xMin] && [$shape yMin] < [$keepout yMax]} {
                        lappend intruders "[$net getName] grid"
                        break
                    }
                }
            }
        }
        set covered {}
        foreach obstruction [$::block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax]} {
                dict set covered [[$box getTechLayer] getName] 1
            }
        }
        set open {}
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
                lappend open [$layer getName]
            }
        }
        verdict keepout [expr {$share >= $::target(keepout_share) - $::target(keepout_tolerance)
                               && ![llength $intruders] && ![llength $open]}] \
            [format "%.1f%% of the die, %d objects inside %s, layers not obstructed: %s" \
                [expr {100 * $share}] [llength $intruders] [lrange $intruders 0 3] $open]
    }

    # Slices: R0 in the north row, MX in the south row, plain channels
    set wrong {}
    set widest 0.0
    foreach inst $::blocks {
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
        if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
            lappend wrong "[$inst getName] $orient"
        }
        set nearest ""
        foreach other $::blocks {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox xMin] >= [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
                set gap [expr {[$obox xMin] - [$box xMax]}]
            } elseif {[$obox yMin] >= [$box yMax] && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]} {
                set gap [expr {[$obox yMin] - [$box yMax]}]
            } else {
                continue
            }
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest ne ""} {
            set widest [expr {max($widest, [um $nearest])}]
        }
    }
    verdict slice_orientation [expr {[llength $::blocks] == 8 && ![llength $wrong]}] \
        "[llength $::blocks] slices, [llength $wrong] wrongly turned [lrange $wrong 0 3]"
    verdict channel_widths [expr {$widest <= $::target(channel_um)}] \
        [format "widest channel between neighbouring slices %.3f um of at most %.1f" $widest $::target(channel_um)]

    # Pin sides
    check_sides {
        cli_* west odu_* east cfg_* north clk north rst_n north scan_en north
        scan_in* {north south} scan_out* {north south}
    }

    # Chains: four of the top's own, and four through each slice
    set ports [lsort -dictionary [lmap bterm [$::block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    check_chains $ports [expr {$::target(chains) * (1 + [llength $::blocks])}]
    check_scan_enable

    # Routing layers
    set routing [setting routing_layers(signal)]
    set set_top [layer_number [lindex [split $routing -] 1]]
    verdict routing_layers [expr {$::signal_top <= $::target(top_signal_layer) && $set_top <= $::target(top_signal_layer)}] \
        "signal and pins up to M$::signal_top, settings $routing, at most M$::target(top_signal_layer)"
    check_slice_crossings
}

# The top crosses a slice on M7 alone. Every routed segment of the top that
# lies over a slice, away from its edge, is read from the DEF.
proc check_slice_crossings {} {
    set margin [expr {round(0.5 * $::dbu)}]
    set boxes [lmap inst $::blocks {
        set box [$inst getBBox]
        list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
    }]
    set handle [open $::def]
    set in 0
    set crossings 0
    set example ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS } $line]} { set in 1; continue }
        if {[regexp {^END NETS} $line]} { break }
        if {!$in || ![regexp {(?:ROUTED|NEW) (M\d+) (.*)} $line -> layer rest]} {
            continue
        }
        if {[layer_number $layer] >= 7} {
            continue
        }
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
        set last_x ""
        set last_y ""
        foreach {match x y} $points {
            if {$x eq "*"} { set x $last_x }
            if {$y eq "*"} { set y $last_y }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    incr crossings
                    if {$example eq ""} {
                        set example "$layer at ([um $x], [um $y])"
                    }
                }
            }
            set last_x $x
            set last_y $y
        }
    }
    close $handle
    verdict slice_crossings [expr {$crossings == 0}] "$crossings wire points below M7 over a slice $example"
}

check_$level
puts "check_floorplan: $design, $failures rules failed"
exit [expr {$failures ? 1 : 0}]
