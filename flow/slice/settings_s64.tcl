# Settings of the 64-service slice (ssm_slice_s64) where they differ from
# the 128-service slice

# Floorplan
# The same rule as at 128 services, (cell area + 2,381 um2 of macros) / 0.52,
# with the cell area from this build's own trial.
set die_width [kit_setting SLICE_WIDTH 98.928]
set die_height [kit_setting SLICE_HEIGHT 98.82]

# Macros
# The 1.4 row is about 112 um wide with its channels, so the banks, half as
# tall now, stand in two columns of two. The buffer banks stay at the west,
# where the client words enter, and the state memory and the calendars at
# the east, beside the engine. Every macro turns its pins west into a
# channel of its own but the first calendar, which faces the second over
# theirs, so each of the four scan chains has a channel.
set macro_row {
    {channel} {column {bank 0 R0} {bank 1 R0}}
    {channel} {column {bank 2 R0} {bank 3 R0}}
    {channel} {state 0 R0} {back}
    {calendar 0 MY} {channel} {calendar 1 R0}
}
set macro_master(bank) fakeram7_128x64
set macro_master(state) fakeregfile_64x64
# Abutting banks left the router shorts between the pin wires and the
# supply bars at their common edge, so they stand 1.08 um apart.
set macro_stack_gap 1.08
# The bank columns are the deepest part of the row: two banks of 21.6 um.
set macro_band [expr {2 * 21.6 + $macro_stack_gap + $macro_halo}]

# Pins
# 403 slots a side at the 1.4 pitch of 0.144 um would reach 68.6 um, above
# the bank columns. Every second M4 track (0.096 um) keeps the stack near
# 49.5 um, and the pins keep one free track between them.
set pin_pitch 0.096

# Spare cells
# One island of twelve cells for about 500 um2 of slice, as at 128
# services: five columns by four rows south of the macro band. The outer
# columns stand 10 um inside the die and the top row 14 um below the band.
set spare(columns) {}
set spare(rows) {}
set spare_floor [expr {$die_height - $core_margin(y) - $macro_band - 14.0}]
for {set i 0} {$i < 5} {incr i} {
    lappend spare(columns) [format %.2f [expr {10.0 + $i * ($die_width - 20.0) / 4}]]
}
for {set i 0} {$i < 4} {incr i} {
    lappend spare(rows) [format %.2f [expr {9.0 + $i * ($spare_floor - 9.0) / 3}]]
}

# Rows stop 0.81 um short of a macro. At 0.54 the top rail under the state
# memory, which ends higher than the banks and calendars, came within reach
# of the macro's obstruction and lost every via to the straps.
set row_halo 0.81
