# Settings of the top level (icefall_ssm), by stage

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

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

set design icefall_ssm
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [kit_setting TOP_OUT $root/build/$design]

# Inputs
set netlist [kit_setting TOP_NETLIST $out/synth/$design.v]
set slice_abstract [kit_setting SLICE_ABSTRACT $root/build/ssm_slice/abstract]
set slice_lef [kit_setting SLICE_LEF $slice_abstract/ssm_slice.lef]
set slice_lib(ss) [kit_setting SLICE_LIB_SS $slice_abstract/ssm_slice_ss.lib]
set slice_lib(ff) [kit_setting SLICE_LIB_FF $slice_abstract/ssm_slice_ff.lib]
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
# and M9 spread it from the bumps. Beside the keep-out the M8 and M9 straps
# run at half pitch, because slices 3 and 7 are fed from one side there.
set rail_width 0.018
set strap(M5) {width 0.12 pitch 2.16 offset 1.08}
set strap(M6) {width 0.288 pitch 4.32 offset 1.08}
set strap(M7) {width 0.544 pitch 10.8}
set strap(M8) {width 1.6 pitch 10.8}
set strap(M9) {width 1.6 pitch 10.8}
set dense_band 32.4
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
