# Clock arrival at every clock sink of a finished slice, one corner a session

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

set design ssm_slice
set corner [env_or CLOCK_CORNER ss]
set release [env_or CLOCK_RELEASE -]
set layout [env_or CLOCK_LAYOUT $root/build/$design/finish/$design.def]
set spef [env_or CLOCK_SPEF ""]
set sdc [env_or CLOCK_SDC $root/constraints/slice/func.sdc]
set table [env_or CLOCK_TABLE [file dirname $layout]/clock_insertion_$corner.csv]
set tag "clock_insertion $design $release $corner"

proc give_up {reason} {
    puts "$::tag FAIL $reason"
    exit 1
}

file delete $table
foreach {name file} [list layout $layout spef $spef sdc $sdc] {
    if {$file eq "" || ![file exists $file]} {
        give_up "no $name ($file)"
    }
}

# Views
foreach file [kit_liberty_files $corner] {
    read_liberty $file
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    kit_read_lefs
    read_def $layout
}
if {[[ord::get_db_block] getName] ne $design} {
    give_up "the layout holds [[ord::get_db_block] getName], not $design"
}

# Constraints and parasitics
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

# Sinks
# Memories are told by their LEF class. Clock gates are listed apart,
# because their clock pin is not the end of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin register]
}
foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set kind macro
    } elseif {[get_property $inst is_clock_gate]} {
        set kind gate
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] [list $pin $kind]
        }
    }
}

# Arrivals
# The rising edge of clk, early and late, with the constraints' derates
set rows {}
set missing {}
set clock_nets {}
dict for {name item} $sinks {
    lassign $item pin kind
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
        lappend missing $name
        continue
    }
    set net [get_full_name [$pin net]]
    if {[dict exists $unannotated $net]} {
        dict set clock_nets $net 1
    }
    lappend rows [list $name $kind $early $late]
}

foreach kind {register macro gate} {
    set of_kind [lsearch -all -inline -index 1 -exact $rows $kind]
    if {![llength $of_kind]} {
        puts "$tag $kind 0 pins"
        continue
    }
    set early [lindex [lsort -real -index 2 $of_kind] 0]
    set late [lindex [lsort -real -decreasing -index 3 $of_kind] 0]
    puts [format "%s %s %d pins, early %.2f ps at %s, late %.2f ps at %s" $tag $kind [llength $of_kind] \
        [lindex $early 2] [lindex $early 0] [lindex $late 3] [lindex $late 0]]
}

if {[llength $missing]} {
    give_up "[llength $missing] sinks without a clock arrival, first [lindex $missing 0]"
}
if {[dict size $clock_nets]} {
    give_up "[dict size $clock_nets] nets at clock sinks without parasitics, first [lindex [dict keys $clock_nets] 0]"
}
if {![llength [lsearch -all -index 1 -exact $rows register]] || ![llength [lsearch -all -index 1 -exact $rows macro]]} {
    give_up "no register or no memory clock pin found"
}
# The table is written only by a session that passes.
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "pin,kind,early_ps,late_ps"
foreach row [lsort -index 0 $rows] {
    puts $handle [format "%s,%s,%.2f,%.2f" {*}$row]
}
close $handle
puts "$tag PASS [llength $rows] sinks in $table"
