# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $out/floorplan
stage_clear_figures $stage_dir

kit_read_lefs
kit_read_corners ss
read_verilog $netlist
link_design $design

# Outline
set core_box [list $core_margin(x) $core_margin(y) \
    [expr {$die_width - $core_margin(x)}] [expr {$die_height - $core_margin(y)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $kit_site
kit_tracks

source [file join [file dirname [info script]] macros.tcl]

# Taps
# The tap doubles as end cap, so every piece of row, even a short one in a
# pin channel, gets a tap at each end.
tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -distance $tap_distance \
    -halo_width_x $row_halo -halo_width_y $row_halo

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] grid.tcl]

# Scan flops
set flops [scan_swap $scan(enable)]
global_connect
if {$flops > $scan(chains) * $scan(max_length)} {
    error "floorplan: $flops flops do not fit $scan(chains) chains of $scan(max_length)"
}

stage_figure $stage_dir scan_flops $flops
stage_figure $stage_dir die_width_um $die_width
stage_figure $stage_dir die_height_um $die_height
stage_report_area $stage_dir
stage_save $stage_dir $design
