source flow/setup.tcl
source eco/rounds.tcl

read_db $::env(START_DB)
set_wires
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set stepping $::env(STEPPING)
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
set nets_file [open $report_dir/${stepping}_touched_nets.txt w]
puts $nets_file [join $touched \n]
close $nets_file
puts "$stepping patch: [llength $touched] nets touched"

global_route -end_incremental

# with HOLD_NETS set, every other routed signal net is marked special while the router runs, so that it stays
# a fixed obstacle: the router would otherwise clear a violation of a new wire by moving a neighbour's wire
set held {}
if {[info exists ::env(HOLD_NETS)] && $::env(HOLD_NETS)} {
    foreach name $touched {
        set is_touched($name) 1
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![info exists is_touched([$net getName])]} {
            $net setSpecial
            lappend held $net
        }
    }
    puts "$stepping patch: [llength $held] other nets held"
}
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/${stepping}_drc.rpt
foreach net $held {
    $net clearSpecial
}
check_antennas -report_file $report_dir/${stepping}_antennas.rpt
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
    error "$stepping patch: $changed cells added, removed, moved or resized"
}
puts "$stepping patch: no cell added, removed, moved or resized"

save_stage patch
