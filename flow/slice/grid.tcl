# Slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core
# M1 rails under the rows, M5 straps up and M6 straps across. The M6 straps
# are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)

# The rails are doubled on M2 and the straps land on the M2 rail, because a
# via array on a bare M1 rail has no M2 end cap and breaks the V1 corner
# spacing (V1.S.3) to the cuts inside the scan flops. The M2 rail also
# takes more than half of the rail current, which lowers the static drop.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 bars across the whole width. M5 straps at the
# core pitch cross them, and the core's M6 straps pass above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(macro_m5_pitch) -offset [expr {$grid(macro_m5_pitch) / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
