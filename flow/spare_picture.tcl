source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# each spare group is marked by an M9 obstruction around it, which this picture alone holds
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $corners
}
dict for {group corners} $groups {
    lassign $corners x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# a spare wired into the logic by a metal change, found by an input off its group's tie nets, gets an M8 mark
set used 0
set mark [expr {6 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp "^spare_${group}_(low|high)\$" [$net getName]]} {
            set box [$inst getBBox]
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] [expr {[$box xMin] - $mark}] \
                [expr {[$box yMin] - $mark}] [expr {[$box xMax] + $mark}] [expr {[$box yMax] + $mark}]
            puts "used spare [$inst getName]"
            incr used
            break
        }
    }
}

# placed cells and macros with the marks, wiring left out
set options {}
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7}
if {!$used} {
    lappend hidden Layers/M8
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(BUILD_DIR)/spares.png
