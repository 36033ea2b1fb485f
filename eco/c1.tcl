source flow/setup.tcl
source eco/rounds.tcl

read_db $::env(START_DB)
set_wires
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# fill stays: no cell of the start database may change
set before [cell_places $block]
global_route -start_incremental

# the patch: new nets and pin connections, nothing else
proc find_iterm {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch names no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch names no pin $inst_name/$pin"
    }
    return $iterm
}

# spares and their tie nets are dont_touch: the flag is lifted for the one edit and set again
proc with_touch {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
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
        disconnect {
            set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend touched [$net getName]
            }
            with_touch [list [$iterm getInst] $net] {
                $iterm disconnect
            }
        }
        connect {
            set net [$block findNet [lindex $words 3]]
            if {$net eq "NULL"} {
                error "patch names no net [lindex $words 3]"
            }
            set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
            with_touch [list [$iterm getInst] $net] {
                $iterm connect $net
            }
            lappend touched [lindex $words 3]
        }
        default {
            error "a metal-only patch holds nets and connections only: $line"
        }
    }
}
close $patch

# touched nets lose their wires, so that the router takes them again; the spares' tie nets are among them
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set nets_file [open $report_dir/c1_touched_nets.txt w]
puts $nets_file [join $touched \n]
close $nets_file
puts "c1 patch: [llength $touched] nets touched"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/c1_drc.rpt
check_antennas -report_file $report_dir/c1_antennas.rpt
check_placement

# a metal-only change: every cell, fill included, as it was
set after [cell_places $block]
set changed 0
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        puts "changed cell $name"
        incr changed
    }
}
incr changed [expr {[dict size $after] - [dict size $before]}]
if {$changed} {
    error "c1 patch: $changed cells added, removed, moved or resized"
}
puts "c1 patch: no cell added, removed, moved or resized"

save_stage patch
