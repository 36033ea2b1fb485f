# macros, taps and tie cells, and with the clock tree every cell that drives a clock net
proc held_cells {block clock_tree} {
    set held {}
    if {$clock_tree} {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend held [[$iterm getInst] getName]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} {
            lappend held [$inst getName]
        }
    }
    return [lsort -unique $held]
}

# cell, place and orientation of every instance
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# new and resized cells are legalized around the others, which stay where they are
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# change list for the record, and the nets of every new, resized or moved cell lose their wires
proc record_changes {block before path} {
    set changes [open $path w]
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
    return $counts
}
