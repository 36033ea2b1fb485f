source flow/setup.tcl
# one corner a session
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db $::env(DATABASE)
define_scenes
set_wires
set ::clock_tree_built 1
read_sdc $shift_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# scan_en and test_mode in shift: worst slack, and the delay from the pin to the end of that path
set report [open $::env(REPORT) w]
foreach port {scan_en test_mode} {
    foreach kind {max min} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $kind -sort_by_slack] 0]
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $report [format "%-9s %s %-4s slack %8.1f ps  pin to end %7.1f ps  to %s" $port $::env(CORNER) $kind \
            [get_property $path slack] $delay [get_full_name [get_property $path endpoint]]]
    }
}

# the longest and shortest delay from scan_en to any register or clock gate
set longest 0
set shortest 1e9
foreach kind {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$kind eq "max" && $delay > $longest} {
            set longest $delay
        }
        if {$kind eq "min" && $delay < $shortest} {
            set shortest $delay
        }
    }
}
puts $report [format "scan_en   %s pin to register, longest %7.1f ps, shortest %7.1f ps" $::env(CORNER) $longest $shortest]
close $report
