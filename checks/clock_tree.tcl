source flow/settings.tcl

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set failed 0
set report [open $::env(REPORT) w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc verdict {passed text} {
    global failed
    if {!$passed} {
        incr failed
    }
    say "[expr {$passed ? {PASS} : {FAIL}}] $text"
}

# one corner a run, so that every arrival and slew is that corner's own
set corner_codes {slow SS fast FF}
set code [dict get $corner_codes $corner]
foreach vt $slow_vts {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)

# clock-path slew limits, as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        lappend clock_slew_limits [lindex $words 0] [lrange $words 1 end]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $mode_sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
say "$mode mode, $corner corner ($code libraries), parasitics $parasitics, late arrivals with the constraints' derates"
say "periods: [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] {, }]"

# the tree behind a sink: buffers and inverters up to the clock source, through clock gates and the divider's mux
set tree_kinds {^(BUF|INV)}
set clock_inputs {^BUF A ^INV A ^ICG CLK}
proc tree_of {iterm} {
    global tree_kinds behind
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list 0 {} {}]
    }
    set name [$net getName]
    if {[dict exists $behind $name]} {
        return [dict get $behind $name]
    }
    set driver [$net getFirstOutput]
    set result [list 0 {} {}]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|AO22)} $master]} {
            # the mux is followed on its bypass input, which reaches the same tree as the divider register
            set input [expr {[string match ICG* $master] ? "CLK" : ([string match AO22* $master] ? "A1" : "A")}]
            lassign [tree_of [$inst findITerm $input]] buffers cells gates
            if {[regexp $tree_kinds $master]} {
                incr buffers
                lappend cells [$inst getName]
            } else {
                lappend gates [$inst getName]
            }
            set result [list $buffers $cells $gates]
        }
    }
    dict set behind $name $result
    return $result
}
set behind [dict create]

# sinks: register clock pins, and macro clock pins that timing does not take for registers (the write clocks)
set sinks_of [dict create]
foreach clock [all_clocks] {
    dict set sinks_of [get_name $clock] [all_registers -rise_clock [get_name $clock] -clock_pins]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
                dict lappend sinks_of [get_name $clock] $pin
            }
        }
    }
}

# divider registers, behind a generated clock's source through buffers and inverters, are clocked early on purpose
set dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        foreach iterm [[[sta::sta_to_db_pin $source] getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL"} {
                set cell [$driver getInst]
                if {[$cell findITerm CLK] ne "NULL"} {
                    lappend dividers [$cell getName]
                    break
                }
                if {![regexp $tree_kinds [[$cell getMaster] getName]]} break
                set driver [[[$cell findITerm A] getNet] getFirstOutput]
            }
        }
    }
}

# a sink that a generated clock reaches belongs to that clock alone
set owner [dict create]
foreach clock [all_clocks] {
    foreach pin [dict get $sinks_of [get_name $clock]] {
        set name [get_full_name $pin]
        if {![dict exists $owner $name] || [get_property $clock is_generated]} {
            dict set owner $name [get_name $clock]
        }
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks [lmap pin [dict get $sinks_of $clock_name] {
        if {[dict get $owner [get_full_name $pin]] ne $clock_name} continue
        set pin
    }]
    if {![llength $sinks]} {
        verdict 0 "$clock_name: no register clock pins"
        continue
    }

    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrivals [dict create registers {} macros {} dividers {}]
    set unclocked {}
    set bare 0
    set depths {}
    set tree_cells [dict create]
    set tree_pins {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set group registers
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set group macros
        } elseif {[[$iterm getInst] getName] in $dividers} {
            set group dividers
        }
        dict lappend arrivals $group [list [expr {$arrival - $edge}] [get_full_name $pin]]
        lassign [tree_of $iterm] buffers cells gates
        if {$buffers == 0} {
            incr bare
        }
        lappend depths $buffers
        foreach cell [concat $cells $gates] {
            dict set tree_cells $cell 1
        }
        lappend tree_pins $pin
    }
    if {![llength [concat {*}[dict values $arrivals]]]} {
        verdict 0 "$clock_name: no sink is reached by the clock"
        continue
    }

    # macros and dividers are summed apart from the registers
    set buffers [llength [lsearch -all -regexp [lmap cell [dict keys $tree_cells] {[[$block findInst $cell] getMaster] getName}] $tree_kinds]]
    say [format "%s: %d sinks, %d buffers and inverters in the tree, %d to %d on a path" $clock_name [llength $sinks] $buffers \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    foreach group {registers macros dividers} {
        set pairs [lsort -real -index 0 [dict get $arrivals $group]]
        if {![llength $pairs]} continue
        set values [lmap pair $pairs {lindex $pair 0}]
        lassign [lindex $pairs 0] low earliest
        lassign [lindex $pairs end] high latest
        if {[llength $pairs] == 1} {
            say [format "%s: %s %s, insertion delay %.1f ps" $clock_name [string trimright $group s] $earliest $low]
            continue
        }
        say [format "%s: %d %s, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps, earliest %s, latest %s" \
            $clock_name [llength $values] $group $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [expr {$high - $low}] $earliest $latest]
    }
    set means [dict create]
    foreach group {registers macros} {
        set values [lmap pair [dict get $arrivals $group] {lindex $pair 0}]
        if {[llength $values]} {
            dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    if {[dict exists $means registers] && [dict exists $means macros]} {
        say [format "%s: macros lead their registers by %.1f ps (mean insertion delay %.1f against %.1f ps)" $clock_name \
            [expr {[dict get $means registers] - [dict get $means macros]}] [dict get $means macros] [dict get $means registers]]
    }
    if {[info exists clock_max_skew]} {
        say "note: $clock_name: the tree was built for a skew of $clock_max_skew ps (clock_max_skew), not a limit of this check"
    }
    verdict [expr {![llength $unclocked]}] "$clock_name: every sink reached by the clock ([llength $unclocked] not[expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}])"
    verdict [expr {$bare == 0}] "$clock_name: a built tree ($bare sinks with no buffer or inverter on the way from the source)"

    # slew at every pin of the tree: cell inputs and sinks
    foreach cell [dict keys $tree_cells] {
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach {pattern pins} $clock_inputs {
            if {[regexp $pattern $master]} {
                set inputs $pins
            }
        }
        # the divider's mux passes the divider register where the mode declares the divided clock, else the bypass
        if {[string match AO22* $master]} {
            set divided [lsearch -all [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm Y]] clocks] {get_property $clock is_generated}] 1]
            set inputs [expr {[llength $divided] ? "B1" : "A1"}]
            if {[llength $divided]} {
                set driver [[[$inst findITerm B1] getNet] getFirstOutput]
                while {$driver ne "NULL" && [regexp $tree_kinds [[[$driver getInst] getMaster] getName]]} {
                    set input [[$driver getInst] findITerm A]
                    lappend tree_pins [sta::db_to_sta_pin $input] [sta::db_to_sta_pin $driver]
                    set driver [[$input getNet] getFirstOutput]
                }
            }
        }
        foreach input $inputs {
            lappend tree_pins [sta::db_to_sta_pin [$inst findITerm $input]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tree_pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set worst 0.0
    set worst_pin ""
    set slews [dict create]
    set macro_pins [dict create]
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        dict set slews [get_full_name $pin] $slew
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            dict set macro_pins [get_full_name $pin] "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    say [format "%s: largest slew at a tree pin %.1f ps, at %s (%d pins)" $clock_name $worst $worst_pin [dict size $slews]]

    # macro clock pins by macro and pin, for the integration notes
    set macro_slews [dict create]
    dict for {name key} $macro_pins {
        set slew [dict get $slews $name]
        if {![dict exists $macro_slews $key] || $slew > [lindex [dict get $macro_slews $key] 0]} {
            dict set macro_slews $key [list $slew $name [expr {[dict exists $macro_slews $key] ? [lindex [dict get $macro_slews $key] 2] + 1 : 1}]]
        } else {
            dict set macro_slews $key [lreplace [dict get $macro_slews $key] 2 2 [expr {[lindex [dict get $macro_slews $key] 2] + 1}]]
        }
    }
    dict for {key value} $macro_slews {
        lassign $value slew name count
        say [format "%s: macro clock pins %s, largest slew %.1f ps, at %s (%d pins)" $clock_name $key $slew $name $count]
    }

    set limits {}
    foreach {limit objects} $clock_slew_limits {
        set names [lmap object [get_clocks -quiet {*}$objects] {get_name $object}]
        if {![llength $objects] || $clock_name in $names} {
            lappend limits $limit
        }
    }
    if {![llength $limits]} {
        say "note: $clock_name: the constraints set no clock-path slew limit (set_max_transition -clock_path), so the slew is reported only"
        continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    set over [dict keys [dict filter $slews script {pin slew} {expr {$slew > $limit}}]]
    verdict [expr {![llength $over]}] [format "%s: clock-path slew within %.1f ps at %d pins (%d over%s)" \
        $clock_name $limit [dict size $slews] [llength $over] [expr {[llength $over] ? ", such as [lrange $over 0 2]" : ""}]]
}

# setup into the macro inputs at the slow corner, hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set worst {}
set timed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin [dict get {setup slack_max hold slack_min} $check]]
        if {![string is double -strict $slack] || abs($slack) > 1e9} continue
        incr timed
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
}
if {[llength $worst]} {
    say [format "macro inputs: worst %s slack %.1f ps, at %s (%d pins timed)" $check {*}$worst $timed]
} else {
    verdict 0 "macro inputs: no input pin of a macro is timed for $check"
}

say "[expr {$failed ? {FAIL} : {PASS}}]: $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
