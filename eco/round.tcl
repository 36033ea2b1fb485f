source flow/setup.tcl
source eco/settings.tcl
set corners {slow fast}
source flow/corners.tcl

set round $::env(ROUND)
read_db $::env(START_DB)
set_wires
set_dont_use $dont_use_cells

set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scenes {func shift}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# frozen: the clock tree (every cell that drives a clock net), macros, taps and the tie cells stay as they are
remove_fillers
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend frozen [[$iterm getInst] getName]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} {
        lappend frozen [$inst getName]
    }
}
set frozen [lsort -unique $frozen]
set_dont_touch [get_cells $frozen]
puts "eco round $round: [llength $frozen] clock-tree cells, macros, taps and ties held"

# no pin swaps, no rebuilt logic, no dropped inverters: sizes, flavours, buffers and clones only
set_opt_config -keep_logic 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -skip_buffer_removal -skip_pin_swap
# ends under the margin are padded to it and no further, since the margin itself is the allowance for a top's
# flat timing, which reads hold a few ps worse than the block alone
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# new and resized cells are legalized around the others, which stay where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# a change list for the record, and the nets of every new, resized or moved cell lose their wires
set changes [open $report_dir/eco_round${round}_changes.txt w]
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        set kind added
    } elseif {[dict get $before $name] eq $now} {
        continue
    } elseif {[lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]} {
        set kind resized
    } else {
        set kind moved
    }
    dict incr counts $kind
    set was -
    if {[dict exists $before $name]} {
        set was [lindex [dict get $before $name] 0]
    }
    puts $changes "$kind $name $was $now"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        puts $changes "removed $name [lindex [dict get $before $name] 0]"
    }
}
close $changes
puts "eco round $round: $counts"
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/eco_round${round}_drc.rpt
check_antennas -report_file $report_dir/eco_round${round}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage round$round
