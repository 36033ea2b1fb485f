source flow/setup.tcl
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_stage $::env(STAGE)
define_scenes
set_wires
set ::clock_tree_built 1
read_sdc $func_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# setup and hold at the changed registers, and setup through every net that the patch touched
set report [open $build_dir/reports/$::env(STEPPING)_paths_$::env(CORNER).rpt w]
foreach pattern $::env(REGISTERS) {
    foreach pin [get_pins $pattern/D] {
        foreach kind {max min} {
            set path [find_timing_paths -to $pin -path_delay $kind]
            puts $report [format "%-4s %7.1f ps  to %s" $kind [get_property $path slack] [get_full_name $pin]]
        }
    }
}
set touched [open $build_dir/reports/$::env(STEPPING)_touched_nets.txt]
foreach name [split [string trim [read $touched]] \n] {
    if {[regexp {^spare_\d+_(low|high)$} $name]} {
        continue
    }
    set path [find_timing_paths -through [get_nets $name] -path_delay max]
    # a net left with its driver alone carries no path
    if {$path eq ""} {
        puts $report [format "max  %7s     through %s, which has no load" - $name]
        continue
    }
    puts $report [format "max  %7.1f ps  through %s to %s" [get_property $path slack] $name \
        [get_full_name [get_property $path endpoint]]]
}
close $touched
close $report
