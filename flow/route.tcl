source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
read_stage cts
set_wires
set_dont_use $dont_use_cells

# both modes, so that the scan ports get hold repair in shift; the first mode named takes the place of the
# default one, whose constraints go with it
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
read_sdc -mode shift $repair_shift_sdc
define_scenes {func shift}

set report_dir $build_dir/reports
file mkdir $report_dir

# global route
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/route_congestion.rpt

# repair on global routes, at both corners
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin

# hold buffers load the scan enable tree, whose slew is then repaired again with a margin for the
# detailed routes
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
detailed_placement
check_placement
global_route -end_incremental

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/route_antennas.rpt

save_stage route
