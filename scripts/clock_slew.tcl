# Clock-path slew on a finished layout, one level, mode and corner a session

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

set level [env_or CLOCK_LEVEL slice]
set mode [env_or CLOCK_MODE func]
set corner [env_or CLOCK_CORNER ss]
set design [dict get [list slice [env_or SLICE ssm_slice] top [env_or TOP icefall_ssm]] $level]
set layout [env_or CLOCK_LAYOUT $root/build/$design/finish/$design.def]
set spef [env_or CLOCK_SPEF ""]
set sdc [env_or CLOCK_SDC $root/constraints/$level/$mode.sdc]
set report [env_or CLOCK_REPORT [file dirname $layout]/clock_slew_${mode}_$corner.txt]
set tag "clock_slew $level $mode $corner"

# Every verdict line comes from here, so that a session which stops early
# still ends on FAIL.
proc finish {state detail} {
    set line "$::tag $state $detail"
    if {[info exists ::report_lines]} {
        lappend ::report_lines $line
        file mkdir [file dirname $::report]
        set file [open $::report w]
        puts $file [join $::report_lines \n]
        close $file
    }
    puts $line
    exit [expr {$state eq "PASS" ? 0 : 1}]
}

proc give_up {reason} {
    finish FAIL "worst - at none (0 pins): $reason"
}

set report_lines {}
foreach {name file} [list layout $layout spef $spef sdc $sdc] {
    if {$file eq "" || ![file exists $file]} {
        give_up "no $name ($file)"
    }
}

# Another run may rewrite the layout meanwhile, so its time is taken before
# it is read and checked after the parasitics.
proc iso_time {seconds} {
    return [clock format $seconds -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
}
set layout_time [file mtime $layout]
set spef_time [file mtime $spef]

# Views
foreach file [kit_liberty_files $corner] {
    read_liberty $file
}
foreach file [env_or CLOCK_BLOCK_LIBS {}] {
    read_liberty $file
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    kit_read_lefs
    foreach file [env_or CLOCK_BLOCK_LEFS {}] {
        read_lef $file
    }
    read_def $layout
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    give_up "the layout holds [$block getName], not $design"
}

# Constraints and parasitics
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {[file mtime $layout] != $layout_time || [file mtime $spef] != $spef_time} {
    give_up "the layout or its parasitics changed while they were read"
}

# The limit is read back from the timer rather than from the file, so that
# one set in a sourced file or by a computed value counts as well.
set written [file rootname $report].sdc
write_sdc $written
set limits {}
set handle [open $written]
while {[gets $handle line] >= 0} {
    if {![regexp {^set_max_transition\M} $line] || ![regexp -- {-clock_path\M} $line]} {
        continue
    }
    if {![regexp {\s(-?[0-9.]+)\s} "$line " -> value]} {
        continue
    }
    foreach {-> names} [regexp -all -inline {get_clocks \{?([^\]\}]+)\}?\]} $line] {
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
}
close $handle

# Parasitics that miss a clock net would give an ideal slew there.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

lappend report_lines "layout $layout of [iso_time $layout_time]" "spef $spef of [iso_time $spef_time]" "sdc $sdc" \
    "liberty [join [concat [kit_liberty_files $corner] [env_or CLOCK_BLOCK_LIBS {}]] { }]"
if {[dict size $limits] == 0} {
    give_up "the constraints set no -clock_path transition limit"
}

# Kinds of pin
# Memories and hardened blocks are told by their LEF class, because the
# timer does not mark every memory view as a macro.
proc sink_kind {pin} {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return macro
    }
    if {[get_property $inst is_clock_gate]} {
        return [expr {[get_property $pin is_clock] ? "gate" : "data"}]
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    foreach other [get_pins -of_objects $inst] {
        if {[get_property $other is_register_clock]} {
            return data
        }
    }
    return ""
}

# Clock network
# From each clock source, every net is walked through buffers, inverters,
# muxes and other gates, and through clock gates from their clock pin to the
# gated clock. Register, memory and block clock pins end the walk, and so
# does any other input of a register or a clock gate.
set kinds {}
set walked {}
foreach clock_name [dict keys $limits] {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        give_up "the limit names clock $clock_name, which the constraints lack"
    }
    set queue {}
    foreach source [get_property $clock sources] {
        dict set kinds [get_full_name $source] source
        dict set walked [get_full_name $source] [list $source $clock_name]
        if {[$source is_top_level_port]} {
            lappend queue [[$source term] net]
        } else {
            lappend queue [$source net]
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [sta::net_pins $net] {
            set name [get_full_name $pin]
            if {[dict exists $walked $name]} {
                continue
            }
            dict set walked $name [list $pin $clock_name]
            if {[$pin is_top_level_port]} {
                dict set kinds $name port
                continue
            }
            if {[get_property $pin direction] ne "input"} {
                dict set kinds $name driver
                continue
            }
            set kind [sink_kind $pin]
            if {$kind in {macro register data}} {
                dict set kinds $name $kind
                continue
            }
            dict set kinds $name [expr {$kind eq "gate" ? "gate" : "tree"}]
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                lappend queue [$output net]
            }
        }
    }
}

# The timer's own clock network is compared with the walk. Its pins are
# measured too, so that neither view can hide a pin from the other.
set timer_only 0
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && ![dict exists $walked [get_full_name $pin]]} {
        dict set walked [get_full_name $pin] [list $pin [lindex [dict keys $limits] 0]]
        dict set kinds [get_full_name $pin] timer
        incr timer_only
    }
}
set walk_only 0
dict for {name item} $walked {
    set pin [lindex $item 0]
    if {![$pin is_top_level_port] && ![sta::is_clock $pin]} {
        incr walk_only
    }
}

# Slews
# The late slew of each edge, the larger of the two
set count 0
set failures {}
set missing {}
set worst {-1 none}
set rows {}
dict for {name item} $walked {
    lassign $item pin clock_name
    set limit [dict get $limits $clock_name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        lappend missing $name
        continue
    }
    set slew [expr {max($rise, $fall)}]
    incr count
    lappend rows [list $slew $name [dict get $kinds $name]]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
    if {$slew > $limit} {
        lappend failures [list $slew $name $limit]
    }
}

set clock_nets 0
foreach name [dict keys $walked] {
    if {[dict exists $unannotated $name]} {
        incr clock_nets
    }
}

set counted {}
dict for {name kind} $kinds {
    dict incr counted $kind
}
dict for {clock_name limit} $limits {
    lappend report_lines [format "limit %s %g ps" $clock_name $limit]
}
foreach kind {source tree gate driver register macro data port timer} {
    lappend report_lines [format "pins %-8s %d" $kind [expr {[dict exists $counted $kind] ? [dict get $counted $kind] : 0}]]
}
lappend report_lines "pins read $count" "pins on the walk but off the timer's clock network $walk_only" \
    "pins on the timer's clock network but off the walk $timer_only" \
    "clock drivers without parasitics $clock_nets"
foreach kind {source tree gate driver register macro data port timer} {
    set worst_of [lindex [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 -exact $rows $kind]] 0]
    if {[llength $worst_of]} {
        lappend report_lines [format "worst %-8s %6.1f ps at %s" $kind {*}[lrange $worst_of 0 1]]
    }
}
lappend report_lines "worst ten:"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lappend report_lines [format "  %6.1f %s (%s)" {*}$row]
}
foreach name $missing {
    lappend report_lines "FAIL $name has no slew"
}
foreach item [lsort -real -decreasing -index 0 $failures] {
    lassign $item slew name limit
    lappend report_lines [format "FAIL %s %.1f ps over %g ps" $name $slew $limit]
}

set summary [format "worst %.1f at %s (%d pins)" {*}$worst $count]
if {$count == 0 || (![dict exists $counted register] && ![dict exists $counted macro])} {
    finish FAIL "$summary: no clock pin found"
}
if {[llength $missing] || $clock_nets} {
    finish FAIL "$summary: [llength $missing] pins without a slew, $clock_nets clock nets without parasitics"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}] $summary
