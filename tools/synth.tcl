# Synthesis of one level, called by the Makefile with words NAME=VALUE and the RTL files

foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend sources $word
    }
}
set top $option(top)
set out $option(out)
set threads [expr {[info exists option(threads)] ? $option(threads) : 4}]
file mkdir $out/reports

set_thread_count $threads

# Libraries and wires
# The lists come from the Makefile: LVT, then SLVT, at the slow corner, and the
# memories last, since the first library sets the units (ps, fF).
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)]
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Cells
# Every flip-flop must have a scan twin, because layout swaps DFFHQN for SDFH.
# That bars DFFHQx4, the flops with an asynchronous set or reset, the
# falling-edge flops and the latches. Scan flops and clock gates come only
# from layout and from the RTL wrappers. The x1p and xp cells are the
# platform's own bar (weak drive and the hold-only delay cells).
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFASRHQN* DFFLQ* DHL* DLL*
    SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the
# equivalence check and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_options [list -top $top]
# defines=NAME=VALUE,NAME=VALUE: the build's defines (size, memories, names)
if {[info exists option(defines)] && $option(defines) ne ""} {
    foreach define [split $option(defines) ,] {
        lappend read_options -define $define
    }
}
if {[info exists option(blackbox)]} {
    lappend read_options -blackbox $option(blackbox)
}
read_rtl {*}$read_options $sources
set_reset_inputs rst_n
link_design

# ssm_clock_gate instantiates ICGx1 as u_cell. A gate whose enable is tied
# high would be removed as a plain wire, so every instance is held.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_L" *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_check_types -violators > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt
write_register_record $out/reports/registers.tsv

# Cell counts by threshold and kind
foreach name {total lvt slvt other flops gates macros blocks} {
    set count($name) 0
}
set area(cells) 0.0
set area(macros) 0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr count(blocks)
        continue
    }
    incr count(total)
    if {[string match fake* $master]} {
        incr count(macros)
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr count(slvt)
    } elseif {[string match *_ASAP7_75t_L $master]} {
        incr count(lvt)
    } else {
        incr count(other)
    }
    if {[string match DFF* $master]} {
        incr count(flops)
    } elseif {[string match ICG* $master]} {
        incr count(gates)
    }
}
set standard [expr {$count(total) - $count(macros)}]
set summary [open $out/reports/summary.txt w]
puts $summary "cells $count(total)"
puts $summary "standard_cells $standard"
puts $summary "macros $count(macros)"
puts $summary "black_boxes $count(blocks)"
puts $summary "flops $count(flops)"
puts $summary "clock_gates $count(gates)"
puts $summary "lvt $count(lvt)"
puts $summary "slvt $count(slvt)"
puts $summary "other_vt $count(other)"
puts $summary [format "slvt_share %.3f" [expr {$standard ? double($count(slvt)) / $standard : 0.0}]]
puts $summary [format "cell_area_um2 %.1f" $area(cells)]
puts $summary [format "macro_area_um2 %.1f" $area(macros)]
close $summary
