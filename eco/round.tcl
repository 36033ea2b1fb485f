source flow/setup.tcl
source eco/settings.tcl
source eco/rounds.tcl
set corners {slow fast}
source flow/corners.tcl

set round $::env(ROUND)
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

# frozen: the clock tree (every cell that drives a clock net), macros, taps and the tie cells stay as they are
remove_fillers
set frozen [held_cells $block 1]
set_dont_touch [get_cells $frozen]
puts "eco round $round: [llength $frozen] clock-tree cells, macros, taps and ties held"

# no pin swaps, no rebuilt logic, no dropped inverters: sizes, flavours, buffers and clones only
set_opt_config -keep_logic 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

set before [cell_places $block]

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -skip_buffer_removal -skip_pin_swap
# ends under the margin are padded to it and no further, since the margin itself is the allowance for a top's
# flat timing, which reads hold a few ps worse than the block alone
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

legalize_changed $block $before
check_placement

set counts [record_changes $block $before $report_dir/eco_round${round}_changes.txt]
puts "eco round $round: $counts"
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/eco_round${round}_drc.rpt
check_antennas -report_file $report_dir/eco_round${round}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage round$round
