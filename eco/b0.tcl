source flow/setup.tcl
source eco/rounds.tcl
set corners {slow fast}
source flow/corners.tcl

read_db $::env(START_DB)
set_wires

set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode shift $repair_shift_sdc
define_scenes {func shift}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

remove_fillers
set before [cell_places $block]
global_route -start_incremental

# the patch: new nets, gates in place of removed ones, added gates, new connections and removed gates
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch names no instance $name"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch names no net $name"
    }
    return $net
}

set touched {}
set patch [open $::env(PATCH)]
foreach line [split [read $patch] \n] {
    if {$line eq ""} {
        continue
    }
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        swap {
            set master [$db findMaster [lindex $words 2]]
            set inst [find_inst $block [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [[$iterm getNet] getName]
                }
                $iterm disconnect
            }
            $inst swapMaster $master
        }
        add {
            lassign $words kind name cell x y
            set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        disconnect {
            set iterm [[find_inst $block [lindex $words 1]] findITerm [lindex $words 2]]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
            }
            $iterm disconnect
        }
        connect {
            set iterm [[find_inst $block [lindex $words 1]] findITerm [lindex $words 2]]
            $iterm connect [find_net $block [lindex $words 3]]
            lappend touched [lindex $words 3]
        }
        remove {
            set inst [find_inst $block [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown patch line: $line"
        }
    }
}
close $patch
global_connect

# nets that lost every pin go, and the others lose their wires so that the router takes them again
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "b0 patch: [llength [lsort -unique $touched]] nets touched, $rerouted to route"

legalize_changed $block $before
check_placement

set counts [record_changes $block $before $report_dir/b0_changes.txt]
puts "b0 patch: $counts"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/b0_drc.rpt
check_antennas -report_file $report_dir/b0_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage patch
