source flow/setup.tcl
source eco/grade_settings.tcl
source eco/rounds.tcl
set corners {slow fast}
source flow/corners.tcl

set round $::env(ROUND)
set settings [dict get $grade_rounds $round]
read_db $::env(START_DB)
set_wires
set_dont_use $dont_use_cells

set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode shift $repair_shift_sdc
define_scenes {func shift}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# macros, taps and tie cells stay; the clock tree stays unless the round sizes it
remove_fillers
set held [held_cells $block [expr {![dict exists $settings clock_tree]}]]
set_dont_touch [get_cells $held]
puts "grade round $round: [llength $held] cells held"

# sizes, flavours, buffers and clones only
set_opt_config -keep_logic 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

set before [cell_places $block]

global_route -start_incremental
repair_timing -setup -setup_margin [dict get $settings setup_margin] -sequence [dict get $settings moves] \
    -skip_buffer_removal -skip_pin_swap
# Larger loads and new wires can take a net with little slew to spare over the limit. The scan enable and test
# mode trees are constant in both modes, so the timer gives their drivers no slew and the repair would pass them
# by: they are freed for this repair and held again after it.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin [dict get $settings slew_margin] -cap_margin [dict get $settings slew_margin]
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func
repair_timing -hold -hold_margin [dict get $settings hold_margin] -hold_missed_only

legalize_changed $block $before
check_placement

set counts [record_changes $block $before $report_dir/grade_round${round}_changes.txt]
puts "grade round $round: $counts"

# the swaps must leave SLVT within the ceiling
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "grade round %s: SLVT %d of %d cells (%.1f%%)" $round $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_ceiling * $cells} {
    error "grade round $round: SLVT over the ceiling of [expr {100 * $slvt_ceiling}]%"
}

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/grade_round${round}_drc.rpt
check_antennas -report_file $report_dir/grade_round${round}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage round$round
