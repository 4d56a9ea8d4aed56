# Timing of the memory clock gates on the finished slice, SS, func mode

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
source $root/flow/common/clock.tcl

set design [env_or SLICE ssm_slice]
set layout [env_or GATES_LAYOUT $root/build/$design/finish/$design.odb]
set spef [env_or GATES_SPEF $root/build/signoff/$design/parasitics/SS.spef]
set out [env_or GATES_OUT $root/build/$design/finish/memory_gates.txt]
file delete -force $out
foreach file [list $layout $spef] {
    if {![file exists $file]} {
        puts "memory_gates: FAIL, no $file"
        exit 1
    }
}

kit_read_lefs
kit_read_corners ss
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/slice/func.sdc
set_propagated_clock [all_clocks]

proc setup_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
        puts "memory_gates: FAIL, no timed path to [get_full_name $pin]"
        exit 1
    }
    return [get_property $path slack]
}

# One row for each gate that drives a macro clock pin through its pin buffer
proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [lsearch -all -inline -not [lmap load [$net getITerms] {
        expr {[$load isInputSignal] ? $load : ""}
    }] {}]
}

set mean [clock_register_mean]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [string map {\\ {}} [$inst getName]]
    foreach load [loads_of [$inst findITerm GCLK]] {
        set buffer [$load getInst]
        foreach sink [loads_of [$buffer getFirstOutput]] {
            if {![[[$sink getInst] getMaster] isBlock]} {
                continue
            }
            set macro [string map {\\ {}} [[$sink getInst] getName]]
            set pin_name [[$sink getMTerm] getName]
            set enable [dict get {clk ce_in rclk ren_in wclk wen_in} $pin_name]
            set pin [get_pins $macro/$pin_name]
            lappend rows [list $gate $macro/$pin_name \
                [get_property [get_pins $gate/CLK] arrival_max] [get_property $pin arrival_max] \
                [setup_slack [get_pins $gate/ENA]] [setup_slack [get_pins $macro/$enable]] $enable]
        }
    }
}
if {[llength $rows] != 8} {
    puts "memory_gates: FAIL, [llength $rows] gated macro clock pins found, 8 expected"
    exit 1
}

set file [open $out w]
puts $file [format "# SS, func, mean register clock arrival %.1f ps, layout %s, parasitics %s" $mean $layout $spef]
puts $file [format "%-44s %-40s %8s %8s %8s %10s %13s" gate "macro pin" "gate ps" "pin ps" "advance" "ENA slack" "enable slack"]
foreach row [lsort -index 1 $rows] {
    lassign $row gate pin gate_arrival pin_arrival gate_slack enable_slack enable
    puts $file [format "%-44s %-40s %8.1f %8.1f %8.1f %10.1f %13.1f (%s)" $gate $pin $gate_arrival $pin_arrival \
        [expr {$mean - $pin_arrival}] $gate_slack $enable_slack $enable]
}
close $file
puts "memory_gates: 8 gated macro clock pins, table in $out"
