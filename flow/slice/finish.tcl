# Slice fill, final checks and layout files

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bus_paths.tcl]
set stage_dir $out/finish
stage_clear_figures $stage_dir

stage_load $out/eco $design
kit_read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]

# Fill
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# Checks
# The router's own check runs again on the filled layout, and the stage
# stops on any marker, on an untimed end or on a supply pin left open.
drt::check_drc -output_file $stage_dir/finish_drc.rpt
set markers 0
set file [open $stage_dir/finish_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file
stage_figure $stage_dir router_violations $markers
if {$markers > 0} {
    error "finish: $markers router violations in the filled layout"
}
stage_check_design {VDD VSS}
stage_report_area $stage_dir

# Layout files
# The netlist leaves out fill and taps, which have no function and no timing
# view. The router's patches go with extraction, so the layout is written
# first.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $finish(physical_cells) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [lsort -unique $physical] $stage_dir/$design.v

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef

# Final timing on extracted wires, both modes
# The port budgets take their reference register when the constraints are
# read, and the port loads reach the extracted nets only once the
# parasitics are read after the constraints. So the parasitics are read
# both before and after the constraints.
foreach mode {shift func} {
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$design.spef
    }
    read_sdc $sdc($mode)
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/$design.spef
    }
    foreach corner {ss ff} {
        stage_report_timing $stage_dir final_$mode $corner
    }
}
report_bus_paths $stage_dir final_func ss
