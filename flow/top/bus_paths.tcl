# One-cycle bus paths to and from each slice

# Each bus is known by the pins of slice k that its one-cycle path to or from
# that slice crosses: lane 0 where the lanes shift. A bus that goes into the
# slice ends at the endpoints given for it (the pins themselves at an
# abstract, the slice's registers in a flat run).
set bus_pins(position) [concat pos_in_valid pos_in_bank pos_in_mfs [bits pos_in_index 0 10]]
set bus_pins(return) [concat [bits sub_out_valid 0 1] [bits sub_out_just 0 1] [bits sub_out_data 0 32]]
set bus_pins(client) [concat [bits cli_in_valid 0 1] [bits cli_in_sof 0 1] [bits cli_in_eof 0 1] \
    [bits cli_in_data 0 32] [bits cli_in_sid 0 7]]
set bus_pins(ready) [bits cli_in_ready 0 1]
set bus_pins(request) [concat creq_in_valid creq_in_bank [bits creq_in_op 0 4] [bits creq_in_slice 0 3] \
    [bits creq_in_addr 0 8] [bits creq_in_data 0 32]]
set bus_pins(response) [concat crsp_out_valid [bits crsp_out_data 0 32]]
set bus_pins(reset) rst_n
set bus_into {position 1 return 0 client 1 ready 0 request 1 response 0 reset 1}

proc report_bus_paths {prefix endpoints_name} {
    upvar 1 $endpoints_name endpoints
    set detail $prefix.rpt
    close [open $detail w]
    set table [open $prefix.txt w]
    puts $table [format "%-11s %-9s %9s %9s %9s %9s  %s" bus slice setup_ss setup_ff hold_ss hold_ff "worst setup path"]
    foreach bus {position return client ready request response reset} {
        foreach slice [concat $::north_row $::south_row] {
            set pins [get_pins [lmap name $::bus_pins($bus) { string cat $slice/ $name }]]
            if {![dict get $::bus_into $bus]} {
                set scope [list -through $pins]
            } elseif {[info exists endpoints($slice)]} {
                set scope [list -through $pins -to $endpoints($slice)]
            } else {
                set scope [list -to $pins]
            }
            set row [list $bus $slice]
            set ends ""
            foreach {delay corner} {max ss max ff min ss min ff} {
                set paths [find_timing_paths {*}$scope -path_delay $delay -corner $corner]
                if {[llength $paths] == 0} {
                    lappend row "-"
                    continue
                }
                set path [lindex $paths 0]
                lappend row [format %.1f [get_property $path slack]]
                if {$delay eq "max" && $corner eq "ss"} {
                    set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
                }
                set file [open $detail a]
                puts $file "\n# $bus $slice, $delay at $corner"
                close $file
                report_checks {*}$scope -path_delay $delay -corner $corner -format full_clock_expanded \
                    -digits 1 >> $detail
            }
            puts $table [format "%-11s %-9s %9s %9s %9s %9s  %s" {*}$row $ends]
        }
    }
    close $table
}
