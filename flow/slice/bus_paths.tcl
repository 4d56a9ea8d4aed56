# Setup slack of the slice's one-cycle bus paths

proc bus_path_slack {from to scope} {
    set paths [find_timing_paths {*}$scope -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_bus_paths {dir tag {corner ""}} {
    set scope {}
    if {$corner ne ""} {
        set scope [list -corner $corner]
        set tag ${tag}_$corner
    }
    set registers_in [all_registers -data_pins]
    set registers_out [all_registers -clock_pins]
    set groups [list \
        position_feedthrough [get_ports pos_in_*] [get_ports pos_out_*] \
        client_feedthrough [get_ports {cli_in_valid* cli_in_data* cli_in_sid* cli_in_sof* cli_in_eof*}] [get_ports cli_out_*] \
        client_ready_feedthrough [get_ports cli_out_ready*] [get_ports cli_in_ready*] \
        return_feedthrough [get_ports sub_in_*] [get_ports sub_out_*] \
        position_tap [get_ports pos_in_*] $registers_in \
        return_lane_0 $registers_out [get_ports sub_out_*] \
        client_lane_0 [get_ports {cli_in_valid* cli_in_data* cli_in_sid* cli_in_sof* cli_in_eof*}] $registers_in \
        client_ready_0 $registers_out [get_ports cli_in_ready*] \
        request_in [get_ports creq_in_*] $registers_in \
        request_out $registers_out [get_ports creq_out_*] \
        response_in [get_ports crsp_in_*] $registers_in \
        response_out $registers_out [get_ports crsp_out_*]]
    set file [open $dir/${tag}_bus_paths.rpt w]
    puts $file [format "%-26s %10s" group slack_ps]
    foreach {name from to} $groups {
        set slack [bus_path_slack $from $to $scope]
        if {$slack eq ""} {
            puts $file [format "%-26s %10s" $name "no path"]
            stage_figure $dir ${tag}_bus_${name}_ps none
            continue
        }
        puts $file [format "%-26s %10.1f" $name $slack]
        stage_figure $dir ${tag}_bus_${name}_ps [format %.1f $slack]
        report_checks {*}$scope -from $from -to $to -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $dir/${tag}_bus_paths_detail.rpt
    }
    close $file
}
