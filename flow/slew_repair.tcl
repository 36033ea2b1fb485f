source flow/setup.tcl
set corners {slow}
source flow/corners.tcl
read_stage route_repair
define_scenes
set_wires
set_dont_use $dont_use_cells

# The repair views of both modes hold scan_en constant, so the timer gives the scan enable tree no slew and
# the repairs leave it alone, while sign-off holds its slew to the limits all the same. The enable is freed
# here and the tree's slew repaired on the extracted layout, at the slow corner, where it is largest.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report_dir $build_dir/reports
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -violators > $report_dir/slew_repair_before.rpt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the tree's buffers are dont_touch only to keep placement from removing them
set tree {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend tree $inst
    }
}
global_route -start_incremental
repair_design -slew_margin $slew_repair_margin -cap_margin $slew_repair_margin
detailed_placement
check_placement
foreach inst $tree {
    $inst setDoNotTouch 1
}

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
puts "slew repair: $changed cells new, resized or moved"
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/slew_repair_drc.rpt
check_antennas -report_file $report_dir/slew_repair_antennas.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $report_dir/slew_repair_after.rpt

save_stage slew_repair
