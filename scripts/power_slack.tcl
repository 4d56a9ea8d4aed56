# Worst setup slack through every cell of a finished layout, slow corner, func mode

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

set level [env_or SLACK_LEVEL slice]
set design [dict get [list slice [env_or SLICE ssm_slice] top [env_or TOP icefall_ssm]] $level]
set layout [env_or SLACK_LAYOUT $root/build/$design/finish/$design.def]
set spef [env_or SLACK_SPEF $root/build/signoff/$design/parasitics/SS.spef]
set sdc [env_or SLACK_SDC $root/constraints/$level/func.sdc]
set out [env_or SLACK_OUT [file dirname $layout]/power_slack.tsv]
set tag "power_slack $design"

# A session that stops early must not leave a table behind that looks whole.
file delete -force $out
proc give_up {reason} {
    puts "$::tag FAIL $reason"
    exit 1
}

foreach {name file} [list layout $layout spef $spef sdc $sdc] {
    if {$file eq "" || ![file exists $file]} {
        give_up "no $name ($file)"
    }
}

# Views
foreach file [kit_liberty_files ss] {
    read_liberty $file
}
foreach file [env_or SLACK_BLOCK_LIBS {}] {
    read_liberty $file
}
kit_read_lefs
foreach file [env_or SLACK_BLOCK_LEFS {}] {
    read_lef $file
}
read_def $layout
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    give_up "the layout holds [$block getName], not $design"
}

# Constraints and parasitics
# The port budgets take their reference register from the propagated clock
# when the constraints are read, and the port loads reach the extracted nets
# only when the parasitics come after them, so the parasitics are read both
# before and after the constraints.
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ns

set worst [worst_slack -max]
if {$worst eq "" || abs($worst) > 1e20} {
    give_up "no timed path"
}

# Worst slack of each cell over its pins. A pin that no timed path passes
# reads as a huge number and is left out.
set slack [dict create]
foreach pin [get_pins -hierarchical *] {
    set value [get_property $pin slack_max]
    if {$value eq "" || abs($value) > 1e20} {
        continue
    }
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
    }
}

set file [open $out.running w]
puts $file "# $design func SS, worst [format %.4f $worst] ns, layout $layout, parasitics $spef"
puts $file "instance\tcell\tslack_ns"
set count 0
set timed 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $slack $name]} {
        puts $file "$name\t$cell\t[format %.4f [dict get $slack $name]]"
        incr timed
    } else {
        puts $file "$name\t$cell\tnone"
    }
    incr count
}
close $file
file rename -force $out.running $out
puts "$tag PASS $count cells, $timed on timed paths, worst [format %.4f $worst] ns, in $out"
