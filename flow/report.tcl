source flow/setup.tcl
set stage $::env(STAGE)
# one corner a session, since a divided clock mixes the corners' latencies where both are loaded
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_stage $stage
define_scenes
set_wires
set ::clock_tree_built 1
read_sdc $func_sdc

if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

set report_dir $build_dir/reports
set prefix $report_dir/${stage}_$::env(CORNER)
report_worst_slack -max -digits 2 > $prefix.rpt
report_worst_slack -min -digits 2 >> $prefix.rpt
report_wns -max -digits 2 >> $prefix.rpt
report_tns -max -digits 2 >> $prefix.rpt
report_wns -min -digits 2 >> $prefix.rpt
report_tns -min -digits 2 >> $prefix.rpt
report_clock_latency -digits 1 >> $prefix.rpt
report_clock_skew -digits 1 >> $prefix.rpt
report_clock_skew -hold -digits 1 >> $prefix.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.rpt
