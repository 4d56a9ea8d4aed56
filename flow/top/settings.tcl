# Settings of the top level (icefall_ssm), by stage

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common hold_recovery.tcl]

# Microns from database units, once a design is loaded
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Names of the bits first to first + count - 1 of a bus
proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set design [kit_setting TOP icefall_ssm]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [kit_setting TOP_OUT $root/build/$design]

# Inputs
set netlist [kit_setting TOP_NETLIST $out/synth/$design.v]
set slice_design [kit_setting SLICE ssm_slice]
set slice_abstract [kit_setting SLICE_ABSTRACT $root/build/$slice_design/handoff]
set slice_lef [kit_setting SLICE_LEF $slice_abstract/$slice_design.lef]
set slice_lib(ss) [kit_setting SLICE_LIB_SS $slice_abstract/${slice_design}_ss.lib]
set slice_lib(ff) [kit_setting SLICE_LIB_FF $slice_abstract/${slice_design}_ff.lib]
set slice_lib(tt) [kit_setting SLICE_LIB_TT $slice_abstract/${slice_design}_tt.lib]
set sdc(func) [kit_setting TOP_SDC_FUNC $root/constraints/top/func.sdc]
set sdc(shift) [kit_setting TOP_SDC_SHIFT $root/constraints/top/shift.sdc]

# Floorplan
# The die is two slice heights, the middle channel and the edge margins high,
# and 2.4 times as wide. The slice size is read from its abstract.
set aspect_ratio 2.4
set edge_margin 6.0
set middle_channel 8.0
set slice_channel 8.0
set client_strip 10.0
set keepout_channel 10.0
set keepout_share 0.10
set core_inset 0.54
set slice_halo 1.0
set tap_distance 25.0
set north_row {u_slice0 u_slice1 u_slice2 u_slice3}
set south_row {u_slice4 u_slice5 u_slice6 u_slice7}

# Pins
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(north) M5
set pin_layer(south) M5

# Power grid
# M7 carries the grid over the slices down to their M6 supply pins, and M8
# and M9 spread it from the bumps. Straps of 1.6 um on M8 and M9 need 1.0 um
# of spacing to their neighbours (the LEF's wide-metal rule), so a pair at
# 5.4 um sits just above the tightest pitch of 5.2 um.
set rail_width 0.018
set strap(M5) {width 0.12 pitch 2.16 offset 1.08}
set strap(M6) {width 0.288 pitch 4.32 offset 1.08}
set strap(M7) {width 0.544 pitch 10.8 pair_gap 0.256 run_margin 1.0}
set strap(M8) {width 1.6 pitch 5.4}
set strap(M9) {width 1.6 pitch 5.4}
set cut_pitch(M6-M7) 0.078
set cut_pitch(M8-M9) 0.114
set feed_pitch 50.0
set bump_pad 16.0

# Placement
# The registers of the client ports stay in the west strip and those of the
# common top logic in the region north of the keep-out, and their gates
# follow them. The reset synchronizer and the row-end ties are free, so they
# settle in the channels near the slices that they serve.
set west_strip_cells {u_client*}
set top_region_cells {u_sequencer* u_assembler* u_cfg_decoder*}
set top_region_halo 2.0

# Spare cells
# Six islands on a grid over the top region, where the decoder, sequencer
# and assembler registers stand, and four in the west strip at the
# centroids of each pair of client ports.
set spare(points) {
    {560.0 190.0} {590.0 190.0} {620.0 190.0}
    {560.0 230.0} {590.0 230.0} {620.0 230.0}
}
set spare(groups) {
    {u_client0* u_client1*} 1
    {u_client2* u_client3*} 1
    {u_client4* u_client5*} 1
    {u_client6* u_client7*} 1
}
set spare(vt) L
set region_capture 2.0
set place_density 0.55
# The cells are few against the slices, so the usual 10% of overflow would
# leave hundreds of them over the slices for legalization to carry away.
set place_overflow 0.02
set routing_layers(signal) M2-M7
set routing_layers(clock) M4-M7
set clock_wire_layer M5

# Scan
set max_chain_length 2000
set chain_band 5.0

# Clock tree
# The trunk is laid by hand from the clk pin down the channel between columns
# 1 and 2 to the middle channel. There it splits west and east, and once more
# at the middle of each half, so that every slice pin sits behind the same
# run of buffers and wire. The west strip and the top region branch off at
# the two inner split points.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 67.0
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set max_delay_buffers 24
# Trees aim at 45 ps at SS, so that routing stays under the 60 ps allowed at
# the clock pins.
set clock_slew_aim 45
# The gated trees of the assembler and the decoder hang from the point of the
# region's branch that brings them nearest the free registers, searched from
# the region's root net this many nets up.
set gate_search_depth 5
# The port registers' hold checks pay the derates on the whole latency, so
# every input takes hold buffers. The margin is kept small to avoid padding
# those further than routing needs.
set hold_margin 5
set port_buffer BUFx4_ASAP7_75t_L
set port_hold_buffer BUFx2_ASAP7_75t_L
# Hold buffers on paths under this setup slack are taken out again on the
# routed estimates where hold keeps the margin without them (route stage).
set hold_recovery(setup_goal) 40.0
set hold_recovery(guard) 3.0
set port_hold_step 10.0
set port_hold_rounds 3
# The data inputs of the gated decoder and skid registers are padded to a
# larger margin, because the flat run reads their hold about 6 ps worse than
# the top alone and the gates move their capture clocks. cfg_in_valid and
# cli_valid keep the common margin, since cfg_in_valid starts the top's worst
# setup path.
set gated_port_hold_margin 11
set gated_port_inputs {cfg_in_data* cli_data* cli_sid* cli_sof* cli_eof*}

# Clock measurements for the stages after the tree
# An arrival is that of the rising edge at a pin, midway between its early
# and late value, as the port budgets take it.
proc rise_arrival_range {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

proc rise_arrival {pin corner} {
    lassign [rise_arrival_range $pin $corner] early late
    return [expr {($early + $late) / 2.0}]
}

proc mean_rise_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin $corner]}]
    }
    return [expr {$total / max([llength $pins], 1)}]
}

# Clock pins of the top's own registers, the slices left out
proc top_register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the registers on a timed path from or to a top port, in the
# mode that is loaded. scan_en is held constant in both modes.
proc port_register_clock_pins {} {
    set names {}
    set inputs [get_ports -filter "direction == input && name != clk && name != scan_en" *]
    foreach scope [list [list -from $inputs] [list -to [all_outputs]]] {
        set paths [find_timing_paths {*}$scope -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_property $end is_port]} {
                    continue
                }
                dict set names [get_full_name [$end instance]] 1
            }
        }
    }
    set pins {}
    foreach pin [top_register_clock_pins] {
        if {[dict exists $names [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Insertion delay of the slice's Liberty model at its clock pin. With the
# clock ideal the timer puts the pin at minus that delay, so the clock is
# made ideal for the reading and propagated again after it.
proc slice_insertion {corner} {
    unset_propagated_clock [all_clocks]
    set late [lindex [rise_arrival_range [get_pins u_slice0/clk] $corner] 1]
    set_propagated_clock [all_clocks]
    return [expr {-$late}]
}

# Worst slew at a pin of the clock network: buffers, gates and clock pins
proc clock_slew {corner} {
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        with_output_to_variable text {
            report_slews -scene $corner $pin
        }
        if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            set worst [expr {max($worst, $rise, $fall)}]
        }
    }
    return $worst
}

# Arrival of each slice's registers (pin plus insertion) and of the top's
# registers, the spread of the port registers about the mean, and the worst
# clock slew, at each corner of the session
proc report_tree_offsets {dir tag {corners {ss ff}}} {
    set slices [concat $::north_row $::south_row]
    set top [top_register_clock_pins]
    set ports [port_register_clock_pins]
    set file [open $dir/${tag}_clock.txt w]
    foreach corner $corners {
        set insertion [slice_insertion $corner]
        set mean [mean_rise_arrival $top $corner]
        puts $file [format "%s top registers mean %.1f ps, slice insertion %.1f ps" $corner $mean $insertion]
        set worst 0.0
        foreach name $slices {
            set pin_arrival [rise_arrival [get_pins $name/clk] $corner]
            set offset [expr {$pin_arrival + $insertion - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            puts $file [format "%s %s pin %.1f registers %.1f offset %+.1f" $corner $name \
                $pin_arrival [expr {$pin_arrival + $insertion}] $offset]
        }
        set low 1e9
        set high -1e9
        foreach pin $ports {
            set arrival [rise_arrival $pin $corner]
            set low [expr {min($low, $arrival - $mean)}]
            set high [expr {max($high, $arrival - $mean)}]
        }
        set slew [clock_slew $corner]
        puts $file [format "%s port registers %d from %+.1f to %+.1f ps about the mean" $corner \
            [llength $ports] $low $high]
        puts $file [format "%s worst clock slew %.1f ps" $corner $slew]
        stage_figure $dir ${tag}_${corner}_clock_latency_ps [format %.1f $mean]
        stage_figure $dir ${tag}_${corner}_slice_offset_ps [format %.1f $worst]
        stage_figure $dir ${tag}_${corner}_port_skew_ps [format %.1f [expr {max(abs($low), abs($high))}]]
        stage_figure $dir ${tag}_${corner}_clock_slew_ps [format %.1f $slew]
    }
    close $file
}

# Routing
# Layer adjustments are the platform's. Global routing must end with no
# overflow, and the router with no violation.
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $kit_platform/rcx_patterns.rules

# Settings of the 64-service build, which replace some of the above
set variant [kit_setting VARIANT ""]
if {$variant ne ""} {
    source [file join [file dirname [info script]] settings_$variant.tcl]
}
