set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# row spans by height, and the fixed cells (taps) that block them
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [[lindex [$block getRows] 0] getSpacing]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]

set blocked [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_spans {y} {
    global spans blocked
    if {![dict exists $spans $y]} {
        return {}
    }
    set cuts [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    set free {}
    foreach span [dict get $spans $y] {
        lassign $span start end
        foreach cut $cuts {
            lassign $cut x0 x1
            if {$x1 <= $start || $x0 >= $end} {
                continue
            }
            if {$x0 > $start} {
                lappend free [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$end > $start} {
            lappend free [list $start $end]
        }
    }
    return $free
}

proc common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# legal place nearest a point for a block of rows x width, its lower left corner on the site grid
proc legal_place {x y rows width} {
    global spans row_height site_step site_origin
    set best {}
    set best_cost inf
    set ys [lsort -integer [dict keys $spans]]
    set candidates [lsort -real -index 1 [lmap y0 $ys { list $y0 [expr {abs($y0 + $rows * $row_height / 2.0 - $y)}] }]]
    foreach candidate $candidates {
        lassign $candidate y0 dy
        if {$dy >= $best_cost} {
            break
        }
        set free [free_spans $y0]
        for {set index 1} {$index < $rows} {incr index} {
            set free [common_spans $free [free_spans [expr {$y0 + $index * $row_height}]]]
        }
        foreach span $free {
            lassign $span start end
            set x0 [expr {min(max($x - $width / 2, $start), $end - $width)}]
            set x0 [expr {$site_origin + int(ceil(($x0 - $site_origin) / double($site_step))) * $site_step}]
            if {$x0 + $width > $end} {
                continue
            }
            set cost [expr {abs($x0 + $width / 2.0 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x0 $y0]
            }
        }
    }
    return $best
}

# cells of a group, widest first, dealt to the least filled row
set members {}
foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no spare cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${kind}_$index $master [$master getWidth] $kind]
    }
}
foreach {name master_name} [list tielo $spare_tie_low tiehi $spare_tie_high] {
    set master [$db findMaster $master_name]
    lappend members [list $name $master [$master getWidth] tie]
}
set fill [lrepeat $spare_group_rows 0]
set layout {}
foreach member [lsort -integer -decreasing -index 2 $members] {
    set row 0
    for {set index 1} {$index < $spare_group_rows} {incr index} {
        if {[lindex $fill $index] < [lindex $fill $row]} {
            set row $index
        }
    }
    lappend layout [list {*}$member $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + [lindex $member 2]}]
}
set group_width [tcl::mathfunc::max {*}$fill]

# targets: the centre of each control block's registers, then the grid
set targets {}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [list [string map {\\ {}} [$inst getName]] {*}[center $inst]]
    }
}
foreach {name pattern} $spare_control {
    set found [lsearch -all -inline -regexp -index 0 $registers $pattern]
    if {![llength $found]} {
        error "no registers of $name match $pattern"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap register $found { lindex $register 1 }]] / double([llength $found])}]
    set y [expr {[tcl::mathop::+ {*}[lmap register $found { lindex $register 2 }]] / double([llength $found])}]
    lappend targets [list $name $x $y]
}

# grid cells with enough rows, at the centre of their rows
lassign $spare_grid columns rows
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + $column * $cell_width}]
        set y0 [expr {[$core yMin] + $row * $cell_height}]
        set x1 [expr {$x0 + $cell_width}]
        set y1 [expr {$y0 + $cell_height}]
        set covered 0.0
        set sum_x 0.0
        set sum_y 0.0
        dict for {y pieces} $spans {
            set middle [expr {$y + $row_height / 2.0}]
            if {$middle < $y0 || $middle >= $y1} {
                continue
            }
            foreach piece $pieces {
                set left [expr {max([lindex $piece 0], $x0)}]
                set right [expr {min([lindex $piece 1], $x1)}]
                if {$right > $left} {
                    set part [expr {($right - $left) * $row_height}]
                    set covered [expr {$covered + $part}]
                    set sum_x [expr {$sum_x + $part * ($left + $right) / 2.0}]
                    set sum_y [expr {$sum_y + $part * $middle}]
                }
            }
        }
        if {$covered >= $spare_grid_fill * $cell_width * $cell_height} {
            lappend targets [list grid_${column}_$row [expr {$sum_x / $covered}] [expr {$sum_y / $covered}]]
        }
    }
}

# a target too near one taken before gets no group
set spacing [expr {$spare_spacing * $dbu}]
set kept {}
foreach target $targets {
    lassign $target source x y
    set near {}
    foreach other $kept {
        if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) < $spacing} {
            set near [lindex $other 0]
            break
        }
    }
    if {$near eq ""} {
        lappend kept $target
    } else {
        puts "spare group of $source left to that of $near"
    }
}

# groups: cells FIXED in the rows' orientation, inputs on the group's own tie nets
set group 0
foreach target $kept {
    lassign $target source x y
    set place [legal_place $x $y $spare_group_rows $group_width]
    if {![llength $place]} {
        error "no room for a spare group near $source"
    }
    lassign $place x0 y0
    set prefix [format spare_%02d $group]

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach member $layout {
        lassign $member name master width kind row offset
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set y [expr {$y0 + $row * $row_height}]
        foreach span [dict get $spans $y] {
            if {[lindex $span 0] <= $x0 && $x0 < [lindex $span 1]} {
                set orient [lindex $span 2]
            }
        }
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset}] $y
        # FIRM is odb's name for the FIXED status of DEF
        $inst setPlacementStatus FIRM
        switch $name {
            tielo { [$inst findITerm L] connect $low }
            tiehi { [$inst findITerm H] connect $high }
            default {
                set net [expr {$kind in $spare_tied_high ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
        }
        # a spare flop left free, since the clock tree builder stops at a flop marked dont_touch
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    for {set row 0} {$row < $spare_group_rows} {incr row} {
        dict lappend blocked [expr {$y0 + $row * $row_height}] [list $x0 [expr {$x0 + $group_width}]]
    }
    puts [format "%s %-12s at %8.3f %8.3f" $prefix $source [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    incr group
}
puts "spare groups: $group of [llength $layout] cells"
