source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
read_stage route
set_wires
set_dont_use $dont_use_cells

set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
read_sdc -mode shift $repair_shift_sdc
define_scenes {func shift}

# the global routes foretell some clock branches tens of ps late, so hold repair before detailed routing
# pads port paths that the extracted layout shows with hold to spare and short of setup; repair again on
# the extracted wires and reroute only what changed
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $route_repair_setup_margin -few_cells
repair_timing -hold -hold_margin $route_repair_hold_margin
detailed_placement
check_placement

# nets of every cell that is new, resized or moved lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "route repair: $changed cells new, resized or moved"
global_route -end_incremental

set report_dir $build_dir/reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/route_repair_drc.rpt
check_antennas -report_file $report_dir/route_repair_antennas.rpt

save_stage route_repair
