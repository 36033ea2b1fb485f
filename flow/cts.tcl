source flow/setup.tcl
set corners {slow fast}
source flow/corners.tcl
read_stage placed
define_scenes
set_wires
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

# the register and inverter behind the lite_clk mux are sized up and moved beside it, since a weak divider
# output adds its slew to every lite register
set mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks lite_clk] sources] 0]] getInst]
set divider {}
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set path {}
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend path $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            set divider $path
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [driver_of [$input getNet]]
    }
}
if {[llength $divider] != 2} {
    error "expected an inverter and a register behind [$mux getName], found [llength $divider] cells"
}
lassign $divider divider_inverter divider_register
lassign $divider_strength register_master inverter_master
$divider_register swapMaster [$db findMaster $register_master]
$divider_inverter swapMaster [$db findMaster $inverter_master]
lassign [$mux getLocation] x y
$divider_inverter setLocation $x $y
$divider_register setLocation $x $y
detailed_placement

# macro clock pins stay off the tree while it is built and are hung on it afterwards
set macro_clocks {}
foreach port {core_clk phy_clk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clocks $iterm $net
        }
    }
}
foreach {iterm net} $macro_clocks {
    $iterm disconnect
}

# tree
lassign $clock_rule rule width spacing layers
create_ndr -name $rule -width [list $layers $width] -spacing [list $layers $spacing]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# tree nets above a clock pin, the pin's own net first
proc tree_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

# ungated tree nets below a root, each with the loads that are not tree buffers
proc tree_below {net} {
    set found {}
    set ends 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[tree_below [[$inst findITerm Y] getNet]]
        } else {
            incr ends
        }
    }
    return [concat [list $net $ends] $found]
}

# each tree as built, every net with its count of registers and gates
set dbu [$block getDbUnitsPerMicron]
foreach {iterm root} $macro_clocks {
    if {![info exists trees($root)]} {
        set trees($root) [tree_below $root]
    }
}

# divider register early on the core tree, so that lite_clk arrives with the core registers; a buffer beside
# it keeps the clock edge sharp at the end of the long wire
set from_root [lreverse [tree_above [$divider_register findITerm CLK]]]
set early [lindex $from_root $divider_clock_level]
[$divider_register findITerm CLK] disconnect
[$divider_register findITerm CLK] connect $early
lassign [$divider_register getLocation] x y
# with buffers at the channel mouths the divider's buffer stands halfway between the trunk's driver and the
# register, since the whole wire on either side of it left the edge over the clock-path slew bar
if {$macro_clock_placement eq "mouth"} {
    lassign [[[driver_of $early] getInst] getLocation] trunk_x trunk_y
    set x [expr {($x + $trunk_x) / 2}]
    set y [expr {($y + $trunk_y) / 2}]
}
insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [sta::db_to_sta_pin [$divider_register findITerm CLK]]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name divider_clock -net_name divider_clock_net

# the scan input stitched behind the divider gets a buffer, so that hold repair can pad it off the lite_clk path
foreach iterm [[[$divider_register findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $divider_inverter} {
        insert_buffer -buffer_cell $divider_scan_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -buffer_name divider_scan -net_name divider_scan_net
    }
}
puts "divider [$divider_register getName] on [$early getName]"

# each macro clock pin gets a buffer of its own, placed at a tree buffer from which the clock reaches the macro a
# little ahead of the registers, so that hold into the macro inputs comes without delay chains; the arrival at
# the macro is foretold from the buffer's delay and the wire to it, and long wires are priced on top
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

estimate_parasitics -placement
foreach root [array names trees] {
    set feeds($root) {}
    set arrivals {}
    foreach {net ends} $trees($root) {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
            if {[is_buffer [$iterm getInst]]} {
                lappend feeds($root) [list {*}[center_of [$iterm getInst]] $arrival $net]
            } elseif {[$iterm getInst] ne $divider_register && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend arrivals $arrival
            }
        }
    }
    set register_arrival($root) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {$macro_clock_placement eq "tree"} {
    set count 0
    foreach {iterm root} $macro_clocks {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target [expr {$register_arrival($root) - $macro_clock_lead}]
        set best {}
        foreach feed $feeds($root) {
            lassign $feed x y arrival net
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set predicted [expr {$arrival + $macro_clock_buffer_delay + $macro_clock_wire_delay * $distance}]
            set cost [expr {abs($predicted - $target) + $macro_clock_wire_price * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $predicted $distance $x $y]
            }
        }
        lassign $best cost net predicted distance x y
        $iterm connect $net
        set pin [sta::db_to_sta_pin $iterm]
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_clock_$count -net_name macro_clock_net_$count
        puts [format "macro clock %s from %s, %.1f um away, %.1f ps foretold for %.1f" [sta::get_full_name $pin] \
            [$net getName] $distance $predicted $target]
        incr count
    }
} else {
    # a macro clock pin lies inside its keep-out channel, where no cell may stand, so its buffer is placed at
    # the mouth of the channel: the nearest row straight along the channel from the pin
    proc mouth_of {iterm} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            if {$x < [$row_box xMin] || $x > [$row_box xMax]} {
                continue
            }
            if {[$row_box yMin] >= $y} {
                set gap [expr {[$row_box yMin] - $y}]
            } elseif {[$row_box yMax] <= $y} {
                set gap [expr {$y - [$row_box yMin]}]
            } else {
                continue
            }
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap [$row_box yMin]]
            }
        }
        if {![llength $best]} {
            error "no row along the channel of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best gap row_y
        return [list $x $row_y $gap]
    }

    # nearest point on a row, for repeaters on the way from the tree to a mouth
    proc row_point {x y} {
        set best {}
        foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - 2 * [$row getSpacing])}]
            set gap [expr {abs($row_x - $x) + abs([$row_box yMin] - $y)}]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $row_x [$row_box yMin]]
            }
        }
        return [lrange $best 1 2]
    }

    proc on_row {x y} {
        lassign [row_point $x $y] row_x row_y
        return [expr {$row_x == $x && $row_y == $y}]
    }

    # point at a given length along a path that goes first to the corner, then to the end
    proc along {from corner to length} {
        lassign $from x0 y0
        lassign $corner x1 y1
        lassign $to x2 y2
        set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length <= $first} {
            set share [expr {$first > 0 ? $length / double($first) : 0.0}]
            return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        }
        set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set share [expr {$second > 0 ? ($length - $first) / double($second) : 0.0}]
        return [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]]
    }

    # input capacitance in fF and Elmore delay in ps of a wire of the tree's layer
    proc input_cap {cell pin} {
        return [expr {[[lindex [get_lib_pins $cell/$pin] 0] capacitance rise max] * 1e15}]
    }
    # the estimator gives ohm/m and F/m
    set wire_r [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-9}]
    set wire_c [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
    proc wire_delay {length load} {
        global wire_r wire_c
        return [expr {$wire_r * $length * ($wire_c * $length / 2.0 + $load)}]
    }

    # mouths, grouped by clock where they lie together
    set groups {}
    foreach {iterm root} $macro_clocks {
        lassign [mouth_of $iterm] x y gap
        set segment [expr {$gap / double($dbu)}]
        set strength [expr {$segment > $macro_mouth_long_segment ? "long" : "short"}]
        lassign [dict get $macro_mouth_buffers $strength] cell delay
        set member [list $iterm $x $y $segment $cell $delay]
        set index 0
        foreach group $groups {
            lassign $group group_root group_x group_y
            if {$group_root eq $root && abs($group_x - $x) + abs($group_y - $y) <= $macro_mouth_group * $dbu} {
                break
            }
            incr index
        }
        if {$index == [llength $groups]} {
            lappend groups [list $root $x $y [list $member]]
        } else {
            set group [lindex $groups $index]
            lset groups $index 3 [concat [lindex $group 3] [list $member]]
        }
    }

    # only tree nets with a sharp edge feed a mouth, since a tap adds to the slew of the net
    proc feed_slew {net} {
        global feed_slews
        if {![info exists feed_slews($net)]} {
            set feed_slews($net) 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set feed_slews($net) [expr {max($feed_slews($net), [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
                }
            }
        }
        return $feed_slews($net)
    }

    lassign $macro_feed_buffer feed_cell feed_delay
    set feed_input [input_cap $feed_cell A]
    set count 0
    set repeater_count 0
    set foretold {}
    set taps [dict create]
    foreach root [array names trees] {
        foreach {net ends} $trees($root) {
            dict set taps $net 0
        }
    }
    # each group is fed from the tree net whose arrival, carried through repeaters to the mouth, best meets
    # the target; a tap farther than the reach of a tree net gets a repeater at the tree and more on the way
    foreach group $groups {
        lassign $group root mouth_x mouth_y members
        set target [expr {$register_arrival($root) - $macro_clock_lead + [dict get $macro_clock_drift [$root getName]]}]
        set group_load 0.0
        set after_mouth 0.0
        foreach member $members {
            lassign $member iterm x y segment cell delay
            set group_load [expr {$group_load + [input_cap $cell A]}]
            set pin_load [expr {[[[sta::db_to_sta_pin $iterm] liberty_port] capacitance rise max] * 1e15}]
            set after_mouth [expr {$after_mouth + ($delay + [wire_delay $segment $pin_load]) / [llength $members]}]
        }
        set best {}
        foreach feed $feeds($root) {
            lassign $feed x y arrival net
            if {$net eq $root || [feed_slew $net] > $macro_feed_slew} {
                continue
            }
            set distance [expr {(abs($x - $mouth_x) + abs($y - $mouth_y)) / double($dbu)}]
            if {$distance <= $macro_feed_tap} {
                set repeaters 0
                set path [wire_delay $distance $group_load]
            } else {
                set repeaters [expr {int(ceil($distance / $macro_feed_reach))}]
                set stage [expr {$distance / $repeaters}]
                set path [expr {$repeaters * $feed_delay + ($repeaters - 1) * [wire_delay $stage $feed_input] \
                    + [wire_delay $stage $group_load]}]
            }
            set predicted [expr {$arrival + $path + $after_mouth}]
            set cost [expr {abs($predicted - $target) + $macro_feed_price * $distance + $macro_feed_crowding * [dict get $taps $net]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $x $y $distance $repeaters $arrival $path]
            }
        }
        if {![llength $best]} {
            error "no tree net of [$root getName] with a slew under $macro_feed_slew ps to feed the mouth at $mouth_x $mouth_y"
        }
        lassign $best cost net feed_x feed_y distance repeaters arrival path
        dict incr taps $net

        # mouth buffers on the feed net
        set loads {}
        foreach member $members {
            lassign $member iterm x y segment cell delay
            $iterm connect $net
            set pin [sta::db_to_sta_pin $iterm]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_clock_$count -net_name macro_clock_net_$count
            set buffer [[driver_of [$iterm getNet]] getInst]
            lappend loads [$buffer findITerm A]
            set pin_load [expr {[[$pin liberty_port] capacitance rise max] * 1e15}]
            lappend foretold [list $pin [$buffer getName] \
                [expr {$arrival + $path + $delay + [wire_delay $segment $pin_load]}] $target]
            incr count
        }

        # repeaters from the mouth back to the tree, the first on the path's side that has rows
        set corner [list $mouth_x $feed_y]
        if {![on_row {*}$corner]} {
            set corner [list $feed_x $mouth_y]
        }
        for {set step [expr {$repeaters - 1}]} {$step >= 0} {incr step -1} {
            set length [expr {$distance * $dbu * $step / $repeaters}]
            lassign [row_point {*}[along [list $feed_x $feed_y] $corner [list $mouth_x $mouth_y] $length]] x y
            insert_buffer -buffer_cell $feed_cell -load_pins [lmap load $loads {sta::db_to_sta_pin $load}] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_feed_$repeater_count -net_name macro_feed_net_$repeater_count
            set loads [list [[[driver_of [[lindex $loads 0] getNet]] getInst] findITerm A]]
            incr repeater_count
        }
        puts [format "macro clock mouth at %.1f %.1f um for %d %s pins, fed from %s %.1f um away through %d repeaters" \
            [expr {$mouth_x / double($dbu)}] [expr {$mouth_y / double($dbu)}] [llength $members] [$root getName] \
            [$net getName] $distance $repeaters]
    }

    # foretold against placed arrivals, and the slew at each mouth buffer's input
    detailed_placement
    estimate_parasitics -placement
    foreach entry $foretold {
        lassign $entry pin buffer predicted target
        set input [sta::db_to_sta_pin [[$block findInst $buffer] findITerm A]]
        puts [format "macro clock %s: %.1f ps foretold, %.1f placed, target %.1f, slew %.1f ps at the pin and %.1f at %s" \
            [sta::get_full_name $pin] $predicted [get_property $pin arrival_max_rise] $target \
            [get_property $pin slew_max] [get_property $input slew_max] [sta::get_full_name $input]]
    }
}

# clock wires at double width and spacing
assign_ndr -ndr $rule -all_clocks
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc

# repair at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/cts_tree.rpt

save_stage cts
