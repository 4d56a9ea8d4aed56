# Settings of the slice (ssm_slice), by stage

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common hold_recovery.tcl]

set design [kit_setting SLICE ssm_slice]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [kit_setting SLICE_OUT $root/build/$design]

# Inputs
set netlist [kit_setting SLICE_NETLIST $out/synth/$design.v]
set sdc(func) [kit_setting SLICE_SDC_FUNC $root/constraints/slice/func.sdc]
set sdc(shift) [kit_setting SLICE_SDC_SHIFT $root/constraints/slice/shift.sdc]

# Floorplan
# The outline is (cell area + 3,792 um2 of macros) / 0.52, with the cell area
# taken from the trial through the clock tree and hold repair. The width is a
# whole number of 0.432 um (site, M3 and M5 pitches) and the height of two
# rows. The top puts each copy on its own tracks when it places it.
set die_width [kit_setting SLICE_WIDTH 126.144]
set die_height [kit_setting SLICE_HEIGHT 126.36]
set core_margin(x) 0.864
set core_margin(y) 0.81
set row_halo 0.54
set tap_distance 20.0
set utilization_target 52.0

# Macros
# West to east along the outer edge: two bank pairs, the state memory alone
# and the calendar pair. Pairs face each other over a common pin channel.
set macro_row {
    {bank 0 MY} {channel} {bank 1 R0} {back}
    {bank 2 MY} {channel} {bank 3 R0} {back}
    {state 0 MY} {channel}
    {calendar 0 MY} {channel} {calendar 1 R0}
}
set macro_master(bank) fakeram_256x64
set macro_master(calendar) fakeram7_256x32
set macro_master(state) fakeregfile_128x64
set macro_back_gap 1.08
set macro_halo 0.54

# Pins
# Side pins stand below the macro row on M4, one bus after another from the
# inner edge. Lane i of a bus has the same height on both edges.
set pin_layer(side) M4
set pin_layer(end) M5
set pin_pitch 0.144
set pin_bus_gap 0.96
set pin_side_start 1.08
set pin_end_spacing 1.296
set pin_side_order {
    cli 0 cli 1 cli 2 cli 3
    sub 0 sub 1 sub 2 sub 3
    pos 0 creq 0 crsp 0
}

# Power grid
set grid(rail_width) 0.018
set grid(m5_width) 0.12
set grid(m5_spacing) 0.072
# M5 straps at half the M6 pitch, so that the rows in the pin channels
# between macros, where the macro clock buffers stand, lie within about
# 1.4 um of a strap.
set grid(m5_pitch) 2.7
set grid(m5_offset) 0.3
set grid(m6_width) 0.288
set grid(m6_spacing) 0.096
set grid(m6_pitch) 5.4
set grid(m6_offset) 0.513
set grid(macro_m5_pitch) 2.7

# Scan
set scan(chains) 4
set scan(max_length) 2000
set scan(enable) scan_en

# Placement
set place_density 0.62
set routing_layers(signal) M2-M6
set routing_layers(clock) M4-M6

# Spare cells
# A grid of 8 by 4 islands over the cell area south of the macro row. The
# outer columns stand 9 um inside the core, clear of the port registers at
# the side pins, and the top row 14 um below the macro halos.
set spare(columns) {10.0 25.14 40.29 55.43 70.57 85.71 100.86 116.0}
set spare(rows) {9.0 29.0 49.0 69.0}
set spare(vt) L

# Port buffers, added ahead of the clock tree
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root) BUFx12f_ASAP7_75t_L
# Macro clocks run this many ps ahead of the mean register.
set cts(macro_buffer) BUFx12f_ASAP7_75t_L
set cts(macro_advance) 40
set cts(wire_layer) M5
# The clock slew limit of 60 ps is met at SS on every pin of the tree. The
# tree aims at 50 ps there, so that the routed wires, which the estimates do
# not see, stay inside the limit. Each macro is fed from one of the eight
# tree nets nearest it or from a net above them.
set cts(max_slew) 50
set cts(feed_candidates) 8
# A memory clock gate sits between the feed and the pin buffers and delays
# the branch by some 25 ps, so to keep the advance the feeds hang higher up
# the tree, where the branch slew reads a few ps more. The macro branches
# may reach 55 ps at SS, still 5 ps under the limit.
set cts(macro_branch_slew) 55
# slice_id reaches the write and chip enables of the calendars within the
# cycle, so the calendars count among the port registers, which must stay
# within 30 ps of the mean arrival. They run only 15 ps ahead.
set cts(port_macro_advance) [list $macro_master(calendar) 15]

# Size-down after the tree
# Cells on paths with more than 100 ps of setup slack take a smaller drive
# where setup keeps 75 ps, hold keeps 2 ps over the margin and the output
# slew stays under 120 ps at SS.
set size_down(setup_floor) 100
set size_down(keep) 75
set size_down(max_slew) 120

# Setup repair after the tree
# Detailed routing changes the slack little, so a small margin is enough.
set setup_margin 10

# Routing
# Signals use M2 to M6 and the clock M4 to M6 (placement settings). The
# global route keeps the full capacity of the tracks, because it uses 14% of
# them and never more than 90% of a gcell.
set route(setup_margin) 5
# Hold buffers on paths under this setup slack are taken out again after
# the route stage's hold repair where hold keeps the margin without them.
set hold_recovery(setup_goal) 40.0
set hold_recovery(guard) 3.0
set route(end_iteration) 64
set route(seed) 0

# Hold repair
# Every fakeram input needs about 50 ps of hold, and the flat run reads hold
# inside a block 4 to 6 ps worse than the block alone.
set hold_margin 8
set size_down(hold_floor) [expr {$hold_margin + 2}]

# Timing ECO
# The routed layout is repaired where setup misses or hold falls under the
# margin of the earlier stages, feedthroughs aside (see eco.tcl).
set eco(setup_margin) 0
set eco(hold_margin) $hold_margin
# Slew is repaired 5% under the limit of 320 ps, since sign-off's
# extraction and the flow's differ by a few ps on long nets.
set eco(slew_margin) 5

# Fill and layout files
# Fill has no decap cells, because decaps added after routing can break
# spacing to the wires. Gaps beside SLVT cells need the SLVT fillers.
set finish(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish(physical_cells) {FILLER* TAPCELL*}

# Views and clock figures
# Every corner fails on a clock pin slower than 60 ps, and on a port
# register more than 30 ps from the mean arrival.
set views(clock_slew_limit) 60
set views(port_skew_limit) 30

# Settings of the 64-service build, which replace some of the above
set variant [kit_setting VARIANT ""]
if {$variant ne ""} {
    source [file join [file dirname [info script]] settings_$variant.tcl]
}
