# Metal-only change of the top on its finished layout: top status register
# 1 reads revision 0x0000_0102, from spare cells of island 4
#
# ECO_STEP selects the session, as for the slice: patch, route or load.

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] metal.tcl]
set stage_dir $out/route
set step [kit_setting ECO_STEP patch]

# Change
# Synthesis folded the revision into the read-data register's next state:
# the top-status read of address 0 or 1 (_06689_ low) gives bit 0 the
# multiframe count's bit or, at address 1, a one. The select of address 1
# is decoded again from that term and address[0] (_01367_ is its
# complement), taken out of bit 0 and ORed into bit 1. Island 4, above the
# decoder, holds all of it; island 1 stays free.
set island spare_i04
set change [list \
    [list ${island}_nor2_1 {A _06689_ B _01367_ Y eco_revision_sel1}] \
    [list ${island}_inv_1 {A eco_revision_sel1 Y eco_revision_sel1_n}] \
    [list ${island}_nand2_1 {A _08092_ B eco_revision_sel1_n Y eco_read_bit0_n}] \
    [list ${island}_inv_2 {A eco_read_bit0_n Y eco_read_bit0}] \
    [list {u_cfg_decoder.read_data\[0\]$_DFFE_PP_} {D eco_read_bit0}] \
    [list ${island}_nor2_2 {A _08094_ B _08094_ Y eco_read_bit1_old_n}] \
    [list ${island}_nand2_2 {A eco_read_bit1_old_n B eco_revision_sel1_n Y eco_read_bit1}] \
    [list {u_cfg_decoder.read_data\[1\]$_DFFE_PP_} {D eco_read_bit1}] \
]

# Layers
# Metal5 and above, with Via4, keep the 1.2 masks.
set eco_top_layer M4
set eco_held_level 5

switch $step {
    patch {
        stage_clear_figures $stage_dir
        read_db [kit_setting ECO_START $root/build/$design/finish/$design.odb]
        lassign [eco_apply_change $change] gained lost
        eco_write_plan $stage_dir/plan.tcl $gained $lost $eco_held_level
        write_def $stage_dir/patched.def
    }
    route {
        kit_read_lefs
        read_lef $slice_lef
        read_def $stage_dir/patched.def
        source $stage_dir/plan.tcl
        set branches [eco_make_branches $eco_branches]
        set skip [dict create]
        foreach name $eco_whole {
            dict set skip $name 1
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        foreach entry $branches {
            dict set skip [lindex $entry 0] 1
        }
        set held [eco_hold_nets $skip]
        puts "eco: $held nets held as special wiring"
        set stream [open $stage_dir/branches.txt w]
        foreach entry $branches {
            puts $stream [join $entry " "]
        }
        close $stream
        set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
        global_route -verbose
        detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -verbose 1 \
            -output_drc $stage_dir/route_drc.rpt
        write_def $stage_dir/routed.def
        eco_write_wires $stage_dir/wires.tcl [concat $eco_whole [lmap entry $branches { lindex $entry 0 }]]
    }
    load {
        read_db [kit_setting ECO_START $root/build/$design/finish/$design.odb]
        eco_apply_change $change
        set wires [eco_read_wires $stage_dir/wires.tcl [eco_branch_map $stage_dir/branches.txt]]
        puts "eco: $wires routed wires put into the layout"
        eco_check_drc $stage_dir
        stage_save $stage_dir $design

        # Extracted parasitics for the finish step, as the route stage
        # writes them
        file mkdir $stage_dir/parasitics
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $stage_dir/parasitics/ss.spef
        file copy -force $stage_dir/parasitics/ss.spef $stage_dir/parasitics/ff.spef
    }
    default {
        error "eco: unknown step $step"
    }
}
