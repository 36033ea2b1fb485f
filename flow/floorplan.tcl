source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the cell area that placement will start with: the netlist, scan flops in place of plain
# ones, the scan enable tree and the taps, at the target utilization of what macros and keep-outs leave
set db [ord::get_db]
set regfile_master [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set twins [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
set scan_enable_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> cell flavour] && [dict exists $twins $cell]} {
        set twin [$db findMaster [dict get $twins $cell]_$flavour]
        set cell_area [expr {$cell_area + [master_area $twin] - [master_area $master]}]
        incr scan_enable_loads
    } elseif {[string match ICG* [$master getName]]} {
        incr scan_enable_loads
    }
}
set tree_buffers [expr {2 * ceil($scan_enable_loads / double($scan_enable_fanout))}]
set cell_area [expr {$cell_area + $tree_buffers * [master_area [$db findMaster $scan_enable_buffer]]}]

set west_width [expr {6 * (2 * $regfile_width + $regfile_channel)}]
set column_width [expr {4 * $ram_width + 2 * $ram_channel}]
set keepout_area [expr {12 * $regfile_channel * $regfile_height + 6 * $ram_channel * $ram_height \
    + (2 * ($west_width + $column_width) + 2 * $regfile_height + 3 * $ram_height) * $macro_edge_keepout}]
set tap_area [master_area [$db findMaster $tap_cell]]
set core_area [expr {$cell_area / $utilization_target + $macro_area + $keepout_area}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {0.27 * round(sqrt($core_area / $aspect_ratio) / 0.27)}]
    set core_width [expr {0.054 * round($core_area / $core_height / 0.054)}]
    set taps [expr {$core_height / 0.27 * (2 + $core_width / (4.0 * $tap_distance))}]
    set core_area [expr {($cell_area + $taps * $tap_area) / $utilization_target + $macro_area + $keepout_area}]
}
set derived_height [expr {0.27 * round(sqrt($core_area / $aspect_ratio) / 0.27)}]
set derived_width [expr {0.054 * round($core_area / $derived_height / 0.054)}]
puts [format "derived core %.3f x %.3f um for %.0f um2 of cells, %.0f um2 of macros and %.0f um2 of keep-outs" \
    $derived_width $derived_height $cell_area $macro_area $keepout_area]
# the outline is frozen with the RTL: the core takes the frozen size, and the derivation above is only reported
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "frozen core %.3f x %.3f um (derived minus frozen: %+.3f x %+.3f um)" \
    $core_width $core_height [expr {$derived_width - $core_width}] [expr {$derived_height - $core_height}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
# the platform's tracks, on which the macro pins sit; the default ones miss them by 9 nm
source $platform_dir/openRoad/make_tracks.tcl
set_wires

# macros by kind, in the order of their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set regfiles [macros_of fakeregfile_128x64]
set rams [macros_of fakeram_256x64]
if {[llength $regfiles] != 24 || [llength $rams] != 12} {
    error "expected 24 regfiles and 12 RAMs, found [llength $regfiles] and [llength $rams]"
}

# keep-outs as {x0 y0 x1 y1} in core coordinates: half a pin channel on the pin edge, a margin on the edges
# that face rows
set keepouts {}
proc add_macro {name x y orient pin_side channel} {
    global core_margin keepouts macro_edge_keepout core_width core_height
    place_macro -macro_name $name -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] -orientation $orient -exact
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {$x0 / double($dbu) - $core_margin}]
    set y0 [expr {$y0 / double($dbu) - $core_margin}]
    set x1 [expr {$x1 / double($dbu) - $core_margin}]
    set y1 [expr {$y1 / double($dbu) - $core_margin}]
    if {$pin_side eq "west"} {
        set x0 [expr {$x0 - $channel / 2.0}]
        set x1 [expr {$x1 + $macro_edge_keepout}]
    } else {
        set x1 [expr {$x1 + $channel / 2.0}]
        set x0 [expr {$x0 - $macro_edge_keepout}]
    }
    set y0 [expr {max(0.0, $y0 - $macro_edge_keepout)}]
    set y1 [expr {min($core_height, $y1 + $macro_edge_keepout)}]
    lappend keepouts [list [expr {max(0.0, $x0)}] $y0 [expr {min($core_width, $x1)}] $y1]
}

# regfiles: mirrored pairs along the north (banks 0-3) and south (banks 4-7) edges of the west part
set pair_width [expr {$west_width / 6}]
# the north row sits on the M4 pin tracks (0.048 um), up to one track below the core's top edge
set north_y [expr {0.048 * floor(($core_height - $regfile_height) / 0.048 + 1e-6)}]
foreach {row first y} [list north 0 $north_y south 12 0.0] {
    for {set index 0} {$index < 12} {incr index} {
        set name [lindex $regfiles [expr {$first + $index}]]
        set x [expr {($index / 2) * $pair_width}]
        if {$index % 2 == 0} {
            add_macro $name $x $y MY east $regfile_channel
        } else {
            set x [expr {$x + $regfile_width + $regfile_channel}]
            add_macro $name $x $y R0 west $regfile_channel
        }
    }
}

# report RAMs: east column of three tiers, each two mirrored pairs, half A from the north
set column_height [expr {3 * $ram_height + 2 * $ram_tier_gap}]
set column_x [expr {$core_width - $column_width}]
set column_y [expr {round(($core_height - $column_height) / 2.0 / 2.16) * 2.16}]
for {set index 0} {$index < 12} {incr index} {
    set name [lindex $rams $index]
    set tier [expr {$index / 4}]
    set slot [expr {$index % 4}]
    set x [expr {$column_x + ($slot / 2) * (2 * $ram_width + $ram_channel)}]
    set y [expr {$column_y + (2 - $tier) * ($ram_height + $ram_tier_gap)}]
    if {$slot % 2 == 0} {
        add_macro $name $x $y MY east $ram_channel
    } else {
        add_macro $name [expr {$x + $ram_width + $ram_channel}] $y R0 west $ram_channel
    }
}

# a via on a macro pin overhangs it in M4 to within 13 nm of the macro's own supply stripes, so M5 is
# blocked along each pin edge and the router reaches the pins on M4 from outside
set pin_edge_inside 0.15
set pin_edge_outside 0.06
set m5 [[ord::get_db_tech] findLayer M5]
foreach name [concat $regfiles $rams] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - round($pin_edge_inside * $dbu)}]
        set x1 [expr {[$box xMax] + round($pin_edge_outside * $dbu)}]
    } else {
        set x0 [expr {[$box xMin] - round($pin_edge_outside * $dbu)}]
        set x1 [expr {[$box xMin] + round($pin_edge_inside * $dbu)}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# rows: cut at the keep-outs, then taps
proc cut_rows_at {boxes} {
    global core_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
        set blocked {}
        foreach box $boxes {
            lassign [lmap value $box { expr {round(($value + $core_margin) * $dbu)} }] x0 y0 x1 y1
            if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
                lappend blocked [list $x0 $x1]
            }
        }
        if {![llength $blocked]} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set start $row_x0
        set piece 0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span x0 x1
            set sites [expr {($x0 - $start) / $step}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$piece $site $start $row_y0 $orient HORIZONTAL $sites $step
                incr piece
            }
            set start [expr {max($start, $row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step)}]
        }
        set sites [expr {($row_x1 - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $row_y0 $orient HORIZONTAL $sites $step
        }
    }
}
cut_rows_at $keepouts
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

# pins from the interface table
set lane_band [list [expr {$core_margin + $regfile_height + $macro_edge_keepout}] \
    [expr {$core_margin + $core_height - $regfile_height - $macro_edge_keepout}]]
set lower_strip [list [expr {$core_margin + 1.0}] [expr {$core_margin + $column_y - $macro_edge_keepout}]]
set ram_column [list [expr {$core_margin + $column_x}] [expr {$core_margin + $core_width - 1.0}]]
set west_middle [list [expr {$core_margin + $west_width / 2 - 4.0}] [expr {$core_margin + $west_width / 2 + 4.0}]]
set west_part [list [expr {$core_margin + 4.0}] [expr {$core_margin + $west_width - 4.0}]]
foreach {group edge span patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend ports [get_full_name $port]
        }
    }
    lassign [set $span] begin end
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
if {$pin_layout eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # every pin on the shape and place that the named layout gives it, so that the chip's pin map stays
    set stream [open $pin_layout]
    set in_pins 0
    set shapes {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*- (\S+)} $line -> name]} {
            lappend shapes $name
        } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {$in_pins && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
            lappend shapes [list $x $y]
        }
    }
    close $stream
    set copied 0
    foreach {name box origin} $shapes {
        lassign $box layer x0 y0 x1 y1
        lassign $origin x y
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "pin $name of $pin_layout is not a port"
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "$copied pins copied from $pin_layout for [llength [$block getBTerms]] ports"
    }
}

save_stage floorplan
