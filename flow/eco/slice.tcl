# Metal-only change of the slice on its finished layout: the underrun alarm
# (slice status register 4, bit 0) from spare cells of islands 31 and 32
#
# ECO_STEP selects the session: patch (reconnect the spares on the finished
# database and write the patched DEF), route (route the changed nets on
# Metal1 to Metal4 with every other wire held) or load (put the routed wires
# into the finished database and save the stage that the finish step reads).

source [file join [file dirname [info script]] .. slice settings.tcl]
source [file join [file dirname [info script]] metal.tcl]
set stage_dir $out/eco
set step [kit_setting ECO_STEP patch]

# Change
# Island 32 lies between the engine's underrun register and the response
# register, island 31 west of it. The alarm flop holds the alarm at Q, so QN
# gives its complement. The island's AOI22 is its scan multiplexer, which
# inverts, so the functional input takes the complement of the next state.
# The flop goes on the chain between underruns[5] and overflow_drops[8],
# which lie beside the island.
# Every input comes from a buffered branch: address bit 7 from the request
# register's inverter (net464), not its output, which also drives
# creq_out_addr[7], and bits 6 to 4 from their decode's inverter (net439).
# The read of register 4 is the slice number's claim, taken from its first
# buffer (net881), so the alarm's clear stays off the slice number's long
# path. The response bit is ORed in after the status word (B3 of the
# response gate, whose other terms hold the claim and the reset), so the
# claim does not pass the new gates on its way to the response register.
# The reset is taken from an INVx4 branch of its tree (net1046), since the
# weaker INVx1 branch next to the island leads the reset's longest path.
set island_alarm spare_i32
set island_decode spare_i31
set change [list \
    [list ${island_decode}_nor2_1 {A net439 B net464 Y eco_addr_high}] \
    [list ${island_decode}_inv_2 {A eco_addr_high Y eco_addr_high_n}] \
    [list ${island_decode}_nor2_2 {A eco_addr_high_n B _09776_ Y eco_addr4}] \
    [list ${island_decode}_inv_1 {A eco_addr4 Y eco_addr4_n}] \
    [list ${island_alarm}_nand2_1 {A eco_addr4 B net881 Y eco_read4_n}] \
    [list ${island_alarm}_inv_2 {A eco_read4_n Y eco_read4}] \
    [list ${island_alarm}_nor2_1 {A eco_alarm_n B eco_read4 Y eco_alarm_kept}] \
    [list ${island_decode}_oai22_1 {A1 _10429_ A2 eco_alarm_kept B1 net1046 B2 net1046 Y eco_alarm_next_n}] \
    [list ${island_alarm}_inv_1 {A net119 Y eco_scan_en_n}] \
    [list ${island_alarm}_aoi22_1 {A1 net119 A2 _00094_ B1 eco_scan_en_n B2 eco_alarm_next_n Y eco_alarm_d}] \
    [list ${island_alarm}_dff_1 {D eco_alarm_d QN eco_alarm_n}] \
    [list {u_ingress.overflow_drops\[8\]$_SDFF_PP0_} {SI eco_alarm_n}] \
    [list ${island_alarm}_nor2_2 {A _09870_ B _09870_ Y eco_status0_n}] \
    [list ${island_alarm}_oai22_1 {A1 eco_addr4_n A2 eco_alarm_n B1 eco_status0_n B2 eco_status0_n Y eco_status0}] \
    [list _20751_ {B3 eco_status0}] \
]

# The claim's loads crowd one corner of the decode. Its branch starts at an
# AND2 there, since from the nearest gate and from the inverter beside it
# the router could not close next to the held wiring.
set eco_anchors {net881 _20918_/A}

# Scan chain 3 holds that link, so it grows by one flop.
set eco_scan_chain 3

# Layers
# Metal5 and above, with Via4, keep the 1.2 masks.
set eco_top_layer M4
set eco_held_level 5

switch $step {
    patch {
        stage_clear_figures $stage_dir
        set start [kit_setting ECO_START $root/build/$design/finish/$design.odb]
        read_db $start
        lassign [eco_apply_change $change] gained lost
        eco_write_plan $stage_dir/plan.tcl $gained $lost $eco_held_level
        write_def $stage_dir/patched.def

        # Chain lengths for the scan shift, from the start's placement
        set start_figures [file join [file dirname $start] .. place figures.txt]
        set lengths {}
        set file [open $start_figures]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "scan_chain_lengths"} {
                set lengths [split [lindex $line 1] ,]
            }
        }
        close $file
        if {[llength $lengths] <= $eco_scan_chain} {
            error "eco: no length of chain $eco_scan_chain in $start_figures"
        }
        lset lengths $eco_scan_chain [expr {[lindex $lengths $eco_scan_chain] + 1}]
        stage_figure $stage_dir scan_chain_lengths [join $lengths ,]
    }
    route {
        kit_read_lefs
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
        detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
            -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 1 \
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
    }
    default {
        error "eco: unknown step $step"
    }
}
