source flow/setup.tcl
set corner $::env(CORNER)
# one corner a session, as in the stage reports, so that the divided clock takes this corner's latency alone
set corners [list $corner]
source flow/corners.tcl
read_stage $::env(STAGE)
define_scenes
set_wires
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set plan_dir $::env(PLAN_DIR)
file mkdir $plan_dir
set prefix $plan_dir/[format "%s_%.1f" $corner $period]

# cell changes of a trial, one instance and its new cell a line
if {[info exists ::env(PLAN_CHANGES)]} {
    set changes [open $::env(PLAN_CHANGES)]
    set changed 0
    while {[gets $changes line] >= 0} {
        lassign $line name cell
        if {![replace_cell [get_cells $name] $cell]} {
            error "plan: $name cannot take $cell"
        }
        incr changed
    }
    close $changes
    append prefix _trial
}

# worst path to every endpoint under the limits, as text for times, fanouts and slews, and as json for places
set setup_limit [expr {[info exists ::env(SETUP_SLACK_MAX)] ? $::env(SETUP_SLACK_MAX) : 0}]
set hold_limit [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 10}]
foreach {check delay limit} [list setup max $setup_limit hold min $hold_limit] {
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
        -format full_clock_expanded -fields {fanout capacitance slew input_pin net} -digits 2 -no_line_splits \
        > ${prefix}_$check.rpt
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
        -format json > ${prefix}_$check.json
}

# summary: limits, slacks and the threshold voltage mix, taps and fill aside
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]
            && ![string match FILLER* $master]} {
        dict incr flavours $flavour
    }
}
set summary [open ${prefix}_summary.txt w]
puts $summary "corner $corner"
puts $summary "period $period"
puts $summary "lite_period [get_property [get_clocks lite_clk] period]"
puts $summary "setup_limit $setup_limit"
puts $summary "hold_limit $hold_limit"
puts $summary "stage $::env(STAGE)"
if {[info exists changed]} {
    puts $summary "changed $changed"
}
close $summary
report_worst_slack -max -digits 2 >> ${prefix}_summary.txt
report_tns -max -digits 2 >> ${prefix}_summary.txt
report_worst_slack -min -digits 2 >> ${prefix}_summary.txt
report_tns -min -digits 2 >> ${prefix}_summary.txt
set summary [open ${prefix}_summary.txt a]
foreach {flavour name} {L lvt R rvt SL slvt} {
    puts $summary "$name [dict get $flavours $flavour]"
}
close $summary
